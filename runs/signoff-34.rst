signoff-34: release 3.2 signed off from a clean checkout
========================================================

Run ``signoff-34`` was ``make signoff`` in a clean clone of commit
``aadd053`` beside the lock, with an empty build folder under ``/var/cache``
and an empty HOME, 8 threads, on a new machine. It took 116.7 minutes, the
last 15 of them beside runs ``release-13`` and ``release-14``. It built the
layout at 1,125 MHz from the RTL, and the routed DEF and netlist equal those of
run ``route-30`` byte for byte (sha256 ``548a838b2259a8da...`` and
``06f51ed7cae68aab...``). Every step passed:

.. code-block:: text

   signoff: step signoff-1125
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: step signoff-1062
   SIGNOFF PASS dlsync-1062: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: step own-checks
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   signoff: step power-window-1125
   power_split: total (sign-off power_mw)              54.550 mW (estimate)
   power_split: total (sign-off power_mw)              48.176 mW (estimate)
   signoff: step power-window-1062
   power_split: total (sign-off power_mw)              53.867 mW (estimate)
   power_split: total (sign-off power_mw)              47.703 mW (estimate)
   signoff: step gate-cost-1125
   signoff: step gate-cost-1062
   signoff: step views
   views: both grades written
   signoff: step lef-pins
   lef_pins: PASS all 346 PIN sections equal
   signoff: every step passed

Both sign-off runs compared their figures with the records of runs
``signoff-29`` and ``signoff-30`` (``record`` 21 of 21 items each). ``git
status`` in the clone after the run showed no change (review item R14).

Sign-off at 1,125 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  frozen       3 of 3 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 219 s
   PASS  corners      11 of 11 items passed, 220 s
   PASS  crossings    9 of 9 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  bench        16 of 16 items passed, 646 s
   PASS  rtl          6 of 6 items passed, 720 s
   PASS  power        6 of 6 items passed, 816 s
   PASS  clocks       28 of 28 items passed, 882 s
   PASS  constrained  19 of 19 items passed, 883 s
   PASS  exceptions   3 of 3 items passed, 883 s
   PASS  sdc          23 of 23 items passed, 883 s
   PASS  macros       15 of 15 items passed, 933 s
   PASS  ir           2 of 2 items passed, 1026 s
   PASS  gatesim      20 of 20 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 1240 s
   PASS  mutants      2 of 2 items passed, 1362 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 106 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels

Its figures (``report.json``): setup +31.1 ps (func, SS), +4,352.3 ps
(shift, SS); hold +26.9, +14.8 and +7.1 ps at SS, TT and FF; power 48.18 mW,
logic 11.03 mW; IR drop 0.53% (3.68 mV); lines 98.50%, branches 97.11%;
mutants 93.3%, control 85.0%; 34,784 cells from synthesis, 39,509 placed,
6,769.6 um2 of cells; 0 router and DRC violations. At 1,062.5 MHz: setup
+83.4 ps, power 47.70 mW, logic 10.56 mW, IR drop 0.50%, the rest the same.

Own checks, power and views:

.. code-block:: text

   check_sram_clocks: PASS 11 SRAM clock pins, each through its own gate and driver; the test enable of all 151 clock gates on scan_en
   check_sram_clocks: PASS 11 SRAM clock pins, each through its own gate and driver; the test enable of all 151 clock gates on scan_en
   hold_report: PASS hold buffers are 0.72% of standard-cell area (under 10%)
   clock_report: PASS skew at most 80 ps, insertion at most 350 ps, clk_core and clk_half within 12.5 ps
   vt_share: PASS SLVT is 12.94% of 38813 design cells (at most 35%)
   scan_shift: PASS 16 chains
   xprop: PASS
   spare_report: distance: 38813 design cells; the farthest from a cluster centre is clkbuf_0_clk_core (BUFx4_ASAP7_75t_L) at (124.173, 155.115), 21.78 um from cluster 02
   spare_report: PASS 696 spares in 29 clusters
   gate_cost: saving at the data pins             3.823 uW
   gate_cost: cost without the gates' output switching   2.439 uW
   gate_cost: cost with the gates' output switching      3.033 uW
   gate_cost: saving at the data pins             7.723 uW
   gate_cost: cost without the gates' output switching   3.944 uW
   gate_cost: cost with the gates' output switching      5.145 uW
   gate_cost: saving at the data pins             3.823 uW
   gate_cost: cost without the gates' output switching   2.439 uW
   gate_cost: cost with the gates' output switching      3.033 uW
   gate_cost: saving at the data pins             7.724 uW
   gate_cost: cost without the gates' output switching   3.944 uW
   gate_cost: cost with the gates' output switching      5.145 uW
   hold_report: PASS hold buffers are 0.72% of standard-cell area (under 10%)
   hold_report: PASS hold buffers are 0.72% of standard-cell area (under 10%)

The SRAM clock check runs twice (own checks and views). The gate cost lines
are, in order, the workload and the steady window at 1,125 MHz, then the same
at 1,062.5 MHz, and the last two hold report lines are those of the views of
each grade. The views' arcs at SS (``figures.txt`` of each grade) are those of the
integration notes (Release 3.2), and the minimum period of ``clk_core`` in the
SS model is 858.5 ps (estimate).
