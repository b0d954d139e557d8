route-8: attempts on the logic power
====================================

Run ``route-8`` tried to bring the logic of run ``route-7`` under its goal of
10.5 mW, each attempt in a copy of that run's database. None was kept.

Power recovery. The stock flow's power recovery at global route
(``RECOVER_POWER = 100``) stops in this router, because its power report
needs a named corner when two are loaded (``STA-0103``). The same repair
called in the hook after the tree (``repair_timing -recover_power 100
-setup_margin 10``) resized no cell.

Clock gate size. The hook before the tree started every register clock gate at
``ICGx8DC`` (the SRAM gates excepted), as the tree builder had sized them in
release 1.1. The tree then had 375 buffers for ``clk_core`` against 493, and
almost every flip-flop came back to depth 6. Global routing left two edges one
track over after the repairs, beside the pin edge of delay bank 1, although the
first route of the same placement had none. A full global route of the
repaired netlist in a hook after global routing cleared them, and the detailed
route closed with no violation. Sign-off then gave:

.. code-block:: text

   FAIL  clocks       26 of 28 items passed
           fail slew/func/TT: 60.122 ps (at most 60), scan_lockup_13_1/CLK; 1 of 9158 pins over
           fail logic_power_mw: 10.8 (at most 10.5)

The large gates draw more than the buffers that they save (clock tree
2.55 mW against 2.47 mW), so the logic rose to 10.80 mW and a lockup latch's
clock slew broke its limit. Holding back a twentieth of M6 instead of a tenth
changed nothing at those edges.

The logic goal stays open in ``signoff/pending`` at 10.73 mW, the figure of
run ``route-7``, with the layout of that run. Runs that differ only in a
repair call gave 10.73 to 10.95 mW, so the figure moves by about 0.2 mW with
the placement.
