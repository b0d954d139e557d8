signoff-16: first clean build of release 2.2
============================================

Run ``signoff-16`` was ``make signoff`` on a clean clone of commit
``39fb6ce`` beside the lock, with an empty build folder and 8 threads. The
layout came out byte for byte as that of run ``route-18`` (routed DEF and final
netlist), and sign-off, the own checks, the steady-window power and the views
all passed. ``make gate-cost`` then stopped on the netlist's spare TIEHI cells,
which the netlist writes with no connection at all, so ``make signoff`` ended
with ``signoff: not signed off`` and exit 2:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   PASS  goals        4 of 4 items passed            (dlsync-steady, power over the steady window)
   gate_cost: FAIL .../6_final.v: instance spare_00_tiehi has no connection
   signoff: not signed off, see above and signoff/pending

Commit ``42407f1`` lets the script take an instance with no connection, and
run ``signoff-17`` repeated the whole build from it. The LEF view of this run
is byte for byte that of release 2.1 (SHA-256 ``2a37dfc9...dc34``), and
``scripts/lef_pins.py`` found all 346 PIN sections equal to it.

Checksums (SHA-256) of this build: routed DEF ``e0327d48...12ad``, final
netlist ``1f7fac11...181b``.
