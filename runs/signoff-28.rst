signoff-28: release 3.1 signed off from a clean checkout
========================================================

Run ``signoff-28`` was ``make signoff`` in a clean clone of commit
``29308f3`` beside the lock, with an empty build folder under
``/var/cache``, 8 threads. It took 60.8 minutes. It built the layout at
1,125 MHz from the RTL, and the routed DEF equals that of run ``route-28``
byte for byte (sha256 ``d07dc0175e79fc7d...``, netlist
``0f9ff95c07371dbe...``). Every step passed:

.. code-block:: text

   signoff: step signoff-1125
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: step signoff-1062
   SIGNOFF PASS dlsync-1062: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: step own-checks
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   signoff: step power-window-1125
   power_split: total (sign-off power_mw)              54.406 mW (estimate)
   power_split: total (sign-off power_mw)              48.066 mW (estimate)
   signoff: step power-window-1062
   power_split: total (sign-off power_mw)              53.737 mW (estimate)
   power_split: total (sign-off power_mw)              47.602 mW (estimate)
   signoff: step gate-cost-1125
   signoff: step gate-cost-1062
   signoff: step views
   views: both grades written
   signoff: step lef-pins
   lef_pins: PASS all 346 PIN sections equal
   signoff: every step passed

Both sign-off runs compared their figures with the records of runs
``signoff-26`` and ``signoff-27`` (``record`` 21 of 21 items each, and each of
the 19 figures equal to its record). ``git status`` in the clone after the run showed no change (review
item R14).

Sign-off at 1,125 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  frozen       3 of 3 items passed, 79 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  crossings    9 of 9 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  corners      11 of 11 items passed, 167 s
   PASS  bench        16 of 16 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  macros       15 of 15 items passed, 294 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  rtl          6 of 6 items passed, 398 s
   PASS  routing      6 of 6 items passed, 459 s
   PASS  constrained  19 of 19 items passed, 559 s
   PASS  clocks       28 of 28 items passed, 559 s
   PASS  sdc          23 of 23 items passed, 559 s
   PASS  exceptions   3 of 3 items passed, 559 s
   PASS  power        6 of 6 items passed, 601 s
   PASS  gatesim      20 of 20 items passed, 661 s
   PASS  ir           2 of 2 items passed, 707 s
   PASS  drc          3 of 3 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 841 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 64 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels

Own checks, power and views:

.. code-block:: text

   check_sram_clocks: PASS 11 SRAM clock pins, each through its own gate and driver; the test enable of all 141 clock gates on scan_en
   check_sram_clocks: PASS 11 SRAM clock pins, each through its own gate and driver; the test enable of all 141 clock gates on scan_en
   hold_report: PASS hold buffers are 0.37% of standard-cell area (under 10%)
   clock_report: PASS skew at most 80 ps, insertion at most 350 ps, clk_core and clk_half within 12.5 ps
   vt_share: PASS SLVT is 11.14% of 38975 design cells (at most 35%)
   scan_shift: PASS 16 chains
   xprop: PASS
   spare_report: distance: 38975 design cells; the farthest from a cluster centre is control.fraction.remainder3[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R) at (3.159, 98.145), 26.12 um from cluster 04
   spare_report: PASS 648 spares in 27 clusters
   gate_cost: saving at the data pins             3.823 uW
   gate_cost: cost without the gates' output switching   1.622 uW
   gate_cost: cost with the gates' output switching      2.185 uW
   gate_cost: saving at the data pins             7.723 uW
   gate_cost: cost without the gates' output switching   3.032 uW
   gate_cost: cost with the gates' output switching      4.168 uW
   gate_cost: saving at the data pins             3.823 uW
   gate_cost: cost without the gates' output switching   1.622 uW
   gate_cost: cost with the gates' output switching      2.185 uW
   gate_cost: saving at the data pins             7.724 uW
   gate_cost: cost without the gates' output switching   3.032 uW
   gate_cost: cost with the gates' output switching      4.168 uW
   hold_report: PASS hold buffers are 0.37% of standard-cell area (under 10%)
   hold_report: PASS hold buffers are 0.37% of standard-cell area (under 10%)

The SRAM clock check runs twice (own checks and views). The gate cost lines
are, in order, the workload and the steady window at 1,125 MHz, then the same
at 1,062.5 MHz, and the last two hold report lines are those of the views of
each grade. The views' figures are in the
integration notes (Release 3.1).
