signoff-20: first full sign-off of release 3.0 at 1,125 MHz
===========================================================

Run ``signoff-20`` was ``signoff run signoff/dlsync.toml -j 6`` on the layout
of run ``route-24``, from a checkout beside the lock at commit ``424d2c2``. It
took 20.2 minutes. Every check passed but ``record``, because
``runs/signoff.csv`` still held release 2.2's figures for ``dlsync`` (at
941.2 ps). It is the first full pass of release 3.0, after which the RTL was
declared frozen.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  frozen       3 of 3 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  crossings    9 of 9 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 372 s
   PASS  electrical   13 of 13 items passed, 373 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  corners      11 of 11 items passed, 374 s
   PASS  macros       15 of 15 items passed, 401 s
   PASS  routing      6 of 6 items passed, 451 s
   PASS  power        6 of 6 items passed, 516 s
   PASS  bench        16 of 16 items passed, 537 s
   PASS  rtl          6 of 6 items passed, 656 s
   PASS  ir           2 of 2 items passed, 656 s
   PASS  clocks       28 of 28 items passed, 821 s
   PASS  constrained  19 of 19 items passed, 821 s
   PASS  exceptions   3 of 3 items passed, 821 s
   PASS  sdc          23 of 23 items passed, 821 s
   PASS  gatesim      20 of 20 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 1134 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 66 s
   FAIL  record       16 of 21 items passed, 0 s
           fail bench_cycles: 35961, recorded as 33963 (within 679)
           fail bench_strobe_latency_cycles: 26, recorded as 25 (within 0.5)
           fail logic_power_mw: 11.227, recorded as 10.233 (within 0.205)
           fail period_ns: 0.88889, recorded as 0.94118 (within 0.0188)
           fail power_mw: 48.374, recorded as 47.379 (within 0.948)
   SIGNOFF FAIL dlsync (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The figures that matter for the targets: setup at SS +25.7 ps in the
functional mode, hold at FF +7.9 ps, power 48.37 mW with 11.23 mW of logic,
static drop 0.53% at a ``clk_core`` leaf buffer. The layout of the next run
(``route-25``) changed only where the SRAM clock feeds stand.
