signoff-13: release 2.1 from a clean checkout
=============================================

Run ``signoff-13`` was ``make signoff`` on a clean clone of commit
``0e50635`` with 8 threads, in a folder beside the lock, so that sign-off
compared it. It built the layout, ran ``signoff/dlsync.toml`` whole, the
project's own checks on the same layout and parasitics, sign-off's power over
the workload's steady window (``make power-window``) and the views. The routed
DEF and the final netlist equal those of run ``route-17`` byte for byte (the
GDS differs only in its time stamp), and every sign-off figure but a run time
equals that of run ``signoff-12``, so the record check passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop
   PASS  goals        4 of 4 items passed            (dlsync-steady, power over the steady window)

The figures are those of run ``signoff-12`` (its table). The frozen check
found 0 changes in pins, pin order, outline and SRAM places against the start
that ``make`` wrote from the pin table. ``scripts/lef_pins.py`` compared the
LEF view of this run with release 1.1's, rebuilt in run ``pins-1``:

.. code-block:: text

   lef_pins: PASS all 346 PIN sections equal

Power
-----

The steady-window part of this run (``make power-window``) is called
``steady-4`` where the documents set it against release 1.1's ``steady-1`` and
release 2.0's ``steady-3``. ``scripts/power_split.py`` split sign-off's figures
of release 1.1 (runs ``signoff-7`` and ``steady-1``), release 2.0 (runs
``signoff-11`` and ``steady-3``) and this run. Every figure is an estimate: the
SRAMs' power is what their abstract Liberty and the limits' assumed 35.0 mW
state, and the activity comes from a run without cell delays.

=============================== =========== =========== =========== =========== =========== ===========
Part (mW)                       1.1, whole  2.0, whole  2.1, whole  1.1, steady 2.0, steady 2.1, steady
=============================== =========== =========== =========== =========== =========== ===========
total (sign-off ``power_mw``)   78.54       47.47       47.59       84.00       53.70       53.96
SRAM clock pins                 31.44       0.68        0.68        31.44       1.35        1.35
SRAM other (pins, leakage)      1.61        1.46        1.46        1.80        1.51        1.51
SRAM figure assumed (limits)    35.00       35.00       35.00       35.00       35.00       35.00
logic                           10.50       10.32       10.45       15.77       15.84       16.11
of it sequential                4.60        4.08        4.27        6.18        5.76        6.11
of it combinational             3.56        3.71        3.72        6.90        7.16        7.15
of it clock tree                2.34        2.54        2.45        2.69        2.92        2.84
=============================== =========== =========== =========== =========== =========== ===========

Over the steady window release 2.1 takes 35.8% less than release 1.1, more
than the 30% of its goal (58.8 mW). Over the whole run it takes 47.59 mW,
under its goal of 50.0 mW, and the logic 10.445 mW, under its goal of 10.5 mW.
Against release 2.0, the scan flops draw 0.20 mW more over the whole run
(4.27 against 4.08 mW by sign-off's power by instance): the repairs left 1,098
of them at drive 2 to 4 and 689 on LVT. The clock tree gives 0.09 mW of it
back.

Share of the ``clk_core`` edges on which each SRAM's clock pin toggled, the
same as in release 2.0 to within 0.02 points:

=================== ================ =================
SRAMs               2.1, whole run   2.1, steady
=================== ================ =================
4 delay banks       5.73 to 5.75%    11.57 to 11.60%
4 energy banks      0.09% each       0.19% each
preamble            0.13%            0.06%
2 coefficient       0.21% each       0.04% each
=================== ================ =================
