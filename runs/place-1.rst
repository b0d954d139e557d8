place-1: first placement of the full design
===========================================

Run ``place-1`` took the RTL of commit ``28cd679`` through synthesis and global
and detailed placement with the flow of commit ``d5b604a``
(``make FLOW_THREADS=8 synth place-check place-report``, two minutes). It was
the first time the whole design met the floorplan, the scan stitch and the
placed timing report.

Figures
-------

================================ ============================================
Item                             Result
================================ ============================================
Cells after synthesis            33,041 (8,593 flip-flops)
Cell area after synthesis        5,354.5 um2, plus 12,915.4 um2 of SRAM
Core                             214.542 x 153.360 um, aspect 1.40, 55.9%
Global placement overflow        0.0995
Detailed placement utilization   59.6%, 41,689 instances after repair
Scan                             16 chains of 537 to 538 flip-flops, 3 lockup
                                 latches
SLVT share after placement       16.8% of cells
================================ ============================================

Placed setup at SS, ideal clocks, with the derates and uncertainty of the
constraints (``build/flow/reports/placed_timing.txt``):

.. code-block:: text

   clock        WNS (ps)     TNS (ps)  failing
   clk_core        -32.4        -71.4        5
   clk_dfe        -177.3       -177.3        1
   clk_half       -117.8       -117.8        1
   clk_reg         692.0          0.0        0

   -32.4  control.peak.fraction_den3[36]$_DFF_P_/D      control.peak.right[0]$_DFF_P_/QN
  -177.3  input_stage.read_hold_sync.stage1$_DFF_P_/SI  scan_lockup_13_2/Q
  -117.8  half_reset.stage1$_DFF_P_/SI                  scan_lockup_15_1/Q

Diagnosis
---------

Synthesis missed the clock by 416 ps on the fraction divider of the timing
controller (a 40-bit compare-and-subtract chain between two registers). Once
one path is out of reach, synthesis relaxes the whole clock and maps ripple
adders everywhere, so misses of 100 to 200 ps spread to every unit. The
placement repair pulled clk_core back to -32 ps, inside the target of -47 ps
(5% of the period), but only the controller's divider is left failing.

The clk_dfe and clk_half misses are scan paths: the stitch put a lockup latch
in front of the scan input of a synchronizer's first stage. That is also a
chain that starts on a synchronizer, which sign-off forbids.

Fixes that followed
-------------------

* The controller's divider and operand preparation are re-pipelined so that
  synthesis no longer relaxes the clock.
* The stitch keeps synchronizer first stages away from domain joins.
* The supply check found lockup latches with unconnected supplies; the stitch
  hook now runs ``global_connect``.

Not checked in this run: clock tree, routing, hold, and equivalence of the
placed netlist (the synthesized netlist was proved equal to the RTL).
