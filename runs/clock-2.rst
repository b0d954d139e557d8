clock-2: clk_half balanced on the routed layout
===============================================

Run ``clock-2`` took release 2.1's routed database before its ECO (build of
run ``signoff-14``, commit ``313940c``), ran the new balance step
``flow/clock_balance.tcl`` ahead of the routed ECO at 4 threads, then the ECO,
the final stage and sign-off's ``parasitics`` and ``slack`` with its own
output folder. The clock report (``make clock-report``) read the routed DEF
with those parasitics before and after.

The step times the extracted routed database in the functional constraints
with the derates off, so that the slow late and the fast early arrival are
each corner's insertion, and compares the two clocks' mean over their
register and SRAM clock pins. It removes or adds whole pads beside the
first, or resizes single pads, until the two lie within 6 ps at both
corners, and routes the pads' nets again after each round:

.. code-block:: text

   clk_half minus clk_core, mean insertion on extracted wires, in ps
   round 0:  22.0 slow  19.7 fast, 8 pads: BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L ...
     remove clk_half_pad5387
   round 1:  -2.2 slow   5.8 fast, 7 pads: BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L ...

The window is 6 ps because the step's figures and the clock report's differ
by a few ps (22.0 and 19.7 ps against 21.2 and 16.0 ps here).

====== ============================= ===========================
Corner Before (release 2.1, ps)      After the balance step (ps)
====== ============================= ===========================
SS     21.2                          2.9
TT     18.8                          1.0
FF     16.0                          1.9
====== ============================= ===========================

Sign-off's slack was unchanged: func setup +46.3 ps and hold +31.1 ps at SS,
hold +9.0 ps at FF, shift hold +8.3 ps at FF.

Not checked
-----------

The GDS was not streamed again, and no other sign-off check ran. The round
that adds pads did not run on this layout, and resizing ran only in a trial.
The first layout with spare cells then used the step unchanged and resized
one pad (run ``signoff-15``).
