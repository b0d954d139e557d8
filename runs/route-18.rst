route-18: the first layout with spare cells
===========================================

Run ``route-18`` is ``make gds final-report`` of release 2.2's layout at 8
threads, in build folder ``sp1``, with the sources of commit ``2477c8e``: the
17 spare clusters of ``flow/spares.csv``, the constraints that time the
spare flops as clocked, the history gate step, the repair option that keeps
the setup repairs at global route and in the routed ECO to a few cells, and
the clk_half balance ahead of the routed ECO. The later commits up to the
release change only checks, documents and the configuration of sign-off.

.. code-block:: text

   spares: 408 cells in 17 clusters placed and fixed
   clock_history: resampler.history_gate.gate at 190.4 ps, was 190.4 ps (slow), bypassed nothing
   clock_half: 7 pad buffers, clk_core at 355.9 ps, clk_half at 353.1 ps
   spares: 51 spare gates and flops kept from later steps
   round 0:   4.6 slow   7.9 fast, 7 pads: BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L ...
     resize clk_half_pad5762 to BUFx2_ASAP7_75t_L
   round 1:  -2.8 slow   3.2 fast, 7 pads: BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L ...
   eco: func    before   setup WNS    23.7 ps TNS       0.0 ps, hold WNS     6.5 ps TNS       0.0 ps
   eco: shift   before   setup WNS  4392.5 ps TNS       0.0 ps, hold WNS   -13.1 ps TNS     -26.5 ps

The clock tree of this layout has no buffer that drives ``history_gate``
alone, so the history step changed nothing. The failing setup paths after
the tree and before its repair, grouped by ``scripts/unrepaired_paths.py``:

============================================== ========= ======== ======== =======
Group                                          Endpoints Worst ps Total ps To SLVT
============================================== ========= ======== ======== =======
register to register, registers to control     26        -88.5    -1,274.7 13
SRAM pins                                      3         -31.4    -68.8    0
register to register, resampler (history)      3         -16.4    -26.5    2
register to register, control                  1         -3.1     -3.1     6
============================================== ========= ======== ======== =======

The new group starts at ``registers.core.thresh[6]``, a threshold register
of the register block, and ends at ``control.product_high``, whose
multiplier the placer put about 57 um further north than in release 2.1. The flow's reading of release 2.1's clk_half offset comes from
run ``clock-2``.
What moved it was not traced. The repairs moved 299 cells to SLVT after
placement, 21 of them on these paths, and 27 cells are new on SLVT. 2,868 of
the 40,391 design cells (7.10%) are on SLVT, against 19.49% of the cells in
release 2.1.

======================================== =============== ===============
Figure                                   release 2.1     route-18
======================================== =============== ===============
cells (design, spares)                   39,494, 0       40,391, 408
SLVT share of the design's cells         19.49%          7.10%
hold buffers                             478 (0.58%)     770 (0.92%)
clk_half minus clk_core, SS, flow        +22.0 ps        -2.8 ps
router violations                        0               0
======================================== =============== ===============

The repair at global route added 479 hold buffers, where release 2.1's added
179 (run ``clock-1``). The hold buffers stay far under their limit of 10%,
and their cause was not traced.

The flow's final report gave setup +23.7 ps at SS and hold +7.8 ps at FF in
the functional mode, with extracted wires.
