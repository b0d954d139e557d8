signoff-23: release 3.0 signed off from a clean checkout
========================================================

Run ``signoff-23`` was ``make signoff`` in a clean clone of commit
``f32eabd`` beside the lock, with an empty build folder under
``/var/cache``, 8 threads. It took 61.3 minutes. It built the layout at
1,125 MHz from the RTL, and the routed DEF equals that of runs ``route-25``
and ``route-26`` byte for byte (sha256 ``ccb1d1bce2c30df8...``, netlist
``4a15ea97b6bcbb2b...``). Every step passed:

.. code-block:: text

   signoff: step signoff-1125
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: step signoff-1062
   SIGNOFF PASS dlsync-1062: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: step own-checks
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   signoff: step power-window-1125
   power_split: total (sign-off power_mw)              54.819 mW (estimate)
   signoff: step power-window-1062
   power_split: total (sign-off power_mw)              54.122 mW (estimate)
   signoff: step gate-cost-1125
   signoff: step gate-cost-1062
   signoff: step views
   views: both grades written
   signoff: step lef-pins
   lef_pins: PASS all 346 PIN sections equal
   signoff: every step passed

Both sign-off runs compared their figures with the records of runs
``signoff-21`` and ``signoff-22`` (``record`` 21 of 21 each), and every figure
of their reports equals those runs' but the simulation times. The own checks,
power split, gate cost and view figures equal those of the same steps run on
the layout of ``route-26``. ``git status`` in the clone after the run showed
no change (review item R14).

Sign-off at 1,125 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  frozen       3 of 3 items passed, 64 s
   PASS  crossings    9 of 9 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  corners      11 of 11 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  routing      6 of 6 items passed, 465 s
   PASS  constrained  19 of 19 items passed, 466 s
   PASS  clocks       28 of 28 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 467 s
   PASS  sdc          23 of 23 items passed, 467 s
   PASS  rtl          6 of 6 items passed, 472 s
   PASS  bench        16 of 16 items passed, 535 s
   PASS  macros       15 of 15 items passed, 548 s
   PASS  gatesim      20 of 20 items passed, 630 s
   PASS  drc          3 of 3 items passed, 707 s
   PASS  power        6 of 6 items passed, 714 s
   PASS  ir           2 of 2 items passed, 775 s
   PASS  mutants      2 of 2 items passed, 780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 62 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels

The own checks:

.. code-block:: text

   check_sram_clocks: PASS 11 SRAM clock pins, each through its own gate and driver; the test enable of all 123 clock gates on scan_en
   clock_report: PASS skew at most 80 ps, insertion at most 350 ps, clk_core and clk_half within 12.5 ps
   hold_report: PASS hold buffers are 0.50% of standard-cell area (under 10%)
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   scan_shift: PASS 16 chains
   spare_report: PASS 216 spares in 9 clusters
   spare_report: distance: 40362 design cells; the farthest from a cluster centre is _40086_ (NOR2x1_ASAP7_75t_R) at (29.970, 2.565), 67.18 um from cluster 03
   vt_share: PASS SLVT is 12.40% of 40362 design cells (at most 35%)
   xprop: PASS
