VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 7 ;
    - gate0 AND2x2_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - gate1 NAND2x1_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
    - gate2 XOR2x2_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - gate3 INVx1_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 2000 2160 ) N ;
    - ram fakeram7_64x21 + FIXED ( 20000 4000 ) N ;
END COMPONENTS
END DESIGN
