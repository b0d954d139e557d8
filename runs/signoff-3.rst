signoff-3: make signoff from a clean checkout gives SIGNOFF PASS
================================================================

Run ``signoff-3`` was ``make signoff`` in a fresh clone of commit ``0d2c3ee``,
with the default thread counts (8). It rebuilt everything from the RTL:
synthesis, floorplan, placement with scan, the clock tree, routing, the ECO
stage, fill and the GDS, then ran ``signoff run signoff/dlsync.toml -j 8``, the
project's own checks and the hand-off views. The layout took about 5 minutes and
the sign-off run 27.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 1.7777 % (at most 3), 12.4 mV at resampler.coef_b_sram.sram (179.497, 137.232)
         drop/VSS 1.973 % (at most 3), 13.8 mV at resampler.coef_a_sram.sram (179.497, 149.472)
   PASS  drc          3 of 3 items passed
         ran 258 rules; 0 wires, vias or pins of the database are missing from the GDS
   PASS  mutants      2 of 2 items passed
   PASS  record      20 of 20 items passed
   SIGNOFF PASS dlsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The static drop of ``signoff-2`` (VSS 3.20%) fell to 1.97% with the M7 to M9
straps at a 9.6 um pitch, and the DRC stayed clean.

===================================== =========================================
Figure                                Value
===================================== =========================================
Setup WNS func SS / TT / FF           +17.4 / +271.3 / +369.1 ps
Setup WNS shift SS                    +4,521.5 ps
Hold WNS func and shift SS / TT / FF  +45.7 / +30.7 / +18.3 ps
Clock skew, latency (sign-off)        17.4 ps, 263.9 ps
Clock slew at TT, port skew           24.2 ps, 8.7 ps
Static IR drop                        VDD 1.78%, VSS 1.97%
Power                                 78.9 mW, of which SRAMs 68.0 mW
Placed cells, cell area               41,067, 6,616.7 um2
Die, core                             218.70 x 157.41 um, 214.38 x 153.09 um
Utilization (routed)                  59.9%
Wire, vias, router violations         376,653 um, 424,403, 0
Lines, branches covered               98.6%, 97.2%
Mutants caught                        93% overall, 85% in control logic
Throughput, strobe latency            983.04 Msample/s, 25 to 26 cycles
===================================== =========================================

Timing that involves an SRAM rests on the SRAMs' abstract, typical-only views,
so those figures are estimates. The antenna check is not applicable, because
the kit has no antenna rules, and the DRC deck ran on 71 of the die's 352
windows, as sign-off draws them.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, with the
parasitics that sign-off extracted, and all passed
(``own-checks: PASS hold-report clock-report vt-share scan-shift xprop``).

.. code-block:: text

   hold_report: Served ends          Buffers Ends Area (um2) Share (%)
   hold_report: scan inputs (SI)     3407    3407 255.04     3.85
   hold_report: clk_core to clk_core 272     272  15.88      0.24
   hold_report: clk_reg to clk_reg   124     124  10.35      0.16
   hold_report: clk_core to clk_half 35      35   2.48       0.04
   hold_report: SRAM input pins      28      28   2.17       0.03
   hold_report: All hold buffers     3753    3872 286.35     4.33
   clock_report: corner SS clock clk_core 7358 sinks (11 SRAMs), latency 203.6 to 271.5 ps, mean 263.8, skew 67.9
   clock_report: corner SS clock clk_half 70 sinks (0 SRAMs), latency 258.8 to 259.6 ps, mean 259.2, skew 0.8
   clock_report: corner FF clock clk_core 7358 sinks (11 SRAMs), latency 108.9 to 160.2 ps, mean 152.1, skew 51.3
   clock_report: PASS skew at most 80 ps, insertion at most 350 ps, clk_core and clk_half within 25 ps
   vt_share: PASS SLVT is 7.69% of 41067 cells (at most 35%)
   scan_shift: PASS 16 chains
   xprop: PASS no control output is unknown after reset

Most hold buffers sit on scan inputs, where a flip-flop's output feeds the next
scan input over a short wire, and the SRAM inputs needed only 28, because the
SRAM clock pins are driven ahead of the flip-flops. ``make views`` then wrote and
read back the GDS, the abstract, the timing models at SS, TT and FF, the
netlist, the parasitics and the constraints. The whole ``make signoff`` took 39
minutes.
