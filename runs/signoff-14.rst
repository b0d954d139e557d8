signoff-14: release 2.1 rebuilt on a replaced machine
=====================================================

Run ``signoff-14`` was ``make signoff`` on a clean clone of commit
``313940c`` (release 2.1's sources; the commits after ``0e50635`` change
documents and tool notes only), in a folder beside the lock, with an empty
build folder on a machine that had replaced the one of runs ``signoff-12`` and
``signoff-13``, at the flow's 8 threads. It built the layout from the RTL,
ran ``signoff/dlsync.toml`` whole, the project's own checks on the same layout
and parasitics, the power over the workload's steady window and the views.
The make run ended with exit 0 after 49 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop
   PASS  goals        4 of 4 items passed            (dlsync-steady)
   power_split: total (sign-off power_mw)              53.961 mW (estimate)

The record check compares every recorded figure with ``runs/signoff.csv``
(run ``signoff-12``) and passed on all 21. The figures in sign-off's report
equal those of run ``signoff-13``: setup +46.3 ps (func) and +4,301.3 ps
(shift) at SS, hold +31.1, +16.1 and +8.3 ps at SS, TT and FF, 39,494 cells,
IR drop 0.33%, power 47.59 mW with logic 10.445 mW, and 53.96 mW over the
steady window (estimates). The frozen check found the pins, pin order,
outline and SRAM places of the table again. The views' hold report gave 478
hold buffers (0.58%), as in run ``signoff-13``.

Checksums of this run's results, for later rebuilds to compare:

.. code-block:: text

   6e690dac817d8d2474e2086e37fe3e21fe776c657537c5d4008bca8cc944065c  6_final.def
   0b655faa2a77b631dd3dfc82b6b0a0fd2f7f05d8f93602d0114dcb93ddac7492  6_final.v
   2a37dfc920a1ad2795951c2488d5eb3a468eb4fa25cc7663973ca495f084dc34  views/dlsync.lef

Not run here: ``signoff run --release`` (run ``release-5`` judged the release
bars on the build of ``signoff-13``), and the comparison of the LEF pins with
release 1.1's, which needs 1.1 rebuilt from its commit (run ``signoff-13``).
Earlier runs recorded no checksums, so byte equality with ``signoff-13`` is
not shown; the record check shows equal figures.
