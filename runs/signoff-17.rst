signoff-17: release 2.2 from a clean checkout
=============================================

Run ``signoff-17`` was ``make signoff`` on a clean clone of commit
``42407f1`` beside the lock, with an empty build folder and 8 threads, so that
sign-off compared the lock. It built the layout, ran ``signoff/dlsync.toml``
whole, the project's own checks on the same layout and parasitics, sign-off's
power over the steady window (``make power-window``), the cost of the energy
banks' write-data gates (``make gate-cost``) and the views, and ended with
exit 0. The routed DEF and the final netlist equal those of runs ``route-18``
and ``signoff-16`` byte for byte, so every sign-off figure equals that of the
record run ``signoff-15``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   PASS  goals        4 of 4 items passed            (dlsync-steady, power over the steady window)
   gate_cost: saving at the data pins             3.823 uW
   gate_cost: cost with the gates' output switching      2.214 uW

The frozen check found 0 changes in pins, pin order, outline and SRAM places
against the start that ``make`` wrote from the pin table. The LEF view is byte
for byte that of release 2.1 (run ``signoff-14``), and ``scripts/lef_pins.py``
found all 346 PIN sections equal to it, and so to release 1.1's.

Power
-----

The steady-window part of this run is called ``steady-5``.
``scripts/power_split.py`` split sign-off's figures. Those of releases 1.1 and
2.1 are from runs ``signoff-7``, ``steady-1``, ``signoff-13`` and ``steady-4``
(``runs/signoff-13.rst``). Every figure is an estimate.

=============================== =========== =========== =========== =========== =========== ===========
Part (mW)                       1.1, whole  2.1, whole  2.2, whole  1.1, steady 2.1, steady 2.2, steady
=============================== =========== =========== =========== =========== =========== ===========
total (sign-off ``power_mw``)   78.54       47.59       47.38       84.00       53.96       53.50
SRAM clock pins                 31.44       0.68        0.68        31.44       1.35        1.35
SRAM other (pins, leakage)      1.61        1.46        1.46        1.80        1.51        1.51
SRAM figure assumed (limits)    35.00       35.00       35.00       35.00       35.00       35.00
logic                           10.50       10.45       10.23       15.77       16.11       15.64
of it sequential                4.60        4.27        4.18        6.18        6.11        5.94
of it combinational             3.56        3.72        3.46        6.90        7.15        6.66
of it clock tree                2.34        2.45        2.59        2.69        2.84        3.04
=============================== =========== =========== =========== =========== =========== ===========

Over the steady window release 2.2 takes 36.3% less than release 1.1, more
than the 30% of its goal (58.8 mW). Over the whole run it takes 47.38 mW,
under its goal of 50.0 mW, and the logic 10.233 mW, under this release's
goal of 10.40 mW, with 0.005 mW of it in the spare cells. Against release
2.1 the combinational logic draws 0.25 mW less over the whole run, with far
fewer cells on SLVT, and the clock tree 0.14 mW more. The
SRAMs' share of clock edges equals release 2.1's to within 0.01 points
(delay banks 5.73 to 5.75% over the whole run and 11.57 to 11.60% over the
steady window).

The write-data gates of the energy banks cost 2.2 uW over the workload and
4.3 uW over the steady window in this layout, and save 3.8 and 7.7 uW at the
data pins.
