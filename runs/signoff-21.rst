signoff-21 and signoff-22: release 3.0 recorded at both grades
==============================================================

Runs ``signoff-21`` and ``signoff-22`` were ``signoff run signoff/dlsync.toml
--record -j 7`` and ``signoff run signoff/dlsync_1062.toml --record -j 7``, side
by side, on the layout of run ``route-26`` (byte for byte run ``route-25``'s),
from a checkout beside the lock at commit ``cdbfe61``. They wrote the figures
of ``dlsync`` and ``dlsync-1062`` to ``runs/signoff.csv`` and took 18.2 and
17.6 minutes.

signoff-21, 1,125 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  frozen       3 of 3 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  corners      11 of 11 items passed, 178 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  crossings    9 of 9 items passed, 273 s
   PASS  bench        16 of 16 items passed, 440 s
   PASS  power        6 of 6 items passed, 488 s
   PASS  coverage     3 of 3 items passed, 553 s
   PASS  constrained  19 of 19 items passed, 568 s
   PASS  clocks       28 of 28 items passed, 568 s
   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  sdc          23 of 23 items passed, 568 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  rtl          6 of 6 items passed, 656 s
   PASS  macros       15 of 15 items passed, 676 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  gatesim      20 of 20 items passed, 880 s
   PASS  drc          3 of 3 items passed, 946 s
   PASS  mutants      2 of 2 items passed, 1008 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 70 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync: 30 passed; not applicable: antenna, rebuilt, levels, record

signoff-22, 1,062.5 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  frozen       3 of 3 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  crossings    9 of 9 items passed, 185 s
   PASS  lvs          7 of 7 items passed, 199 s
   PASS  routing      6 of 6 items passed, 429 s
   PASS  clocks       28 of 28 items passed, 512 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  exceptions   3 of 3 items passed, 512 s
   PASS  sdc          23 of 23 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 594 s
   PASS  macros       15 of 15 items passed, 686 s
   PASS  power        6 of 6 items passed, 713 s
   PASS  rtl          6 of 6 items passed, 720 s
   PASS  bench        16 of 16 items passed, 768 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  gatesim      20 of 20 items passed, 843 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 973 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 66 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync-1062: 30 passed; not applicable: antenna, rebuilt, levels, record

======================================== ================ ================
Figure                                   signoff-21       signoff-22
                                         (1,125 MHz)      (1,062.5 MHz)
======================================== ================ ================
``period_ns``                            0.888889         0.941176
setup at SS, func and shift (ps)         +25.3, +4,383.6  +77.6, +4,383.6
hold at SS, TT, FF (ps)                  +26.5, +14.6,    +26.5, +14.6,
                                         +8.7             +8.7
power at the workload (mW)               48.34            47.86
logic power (mW)                         11.20            10.71
leakage (mW)                             1.49             1.49
static drop, worst rail                  0.51%            0.49%
bench cycles of the workload run         35,961           33,963
strobe latency (cycles)                  25 to 26         25 to 26
======================================== ================ ================

The worst static drop is at ``clkbuf_leaf_9_clk_core`` at (182.7, 44.0) um
on VDD, 3.58 mV, and beside it on VSS. Each grade's bench printed its own
period in every run (``clk_core 0.888889 ns`` and ``clk_core 0.941177 ns``).
