signoff-8: whole sign-off of release 2.0, recorded
==================================================

Run ``signoff-8`` was ``signoff run signoff/dlsync.toml --record -j 8`` on
``make layout`` of commit ``322110c`` (the layout of run ``route-9``, whose DEF
it equals byte for byte), followed by ``make own-checks``, ``make
check-targets`` and ``make own-checks-faults`` on the same layout and sign-off's
parasitics. It wrote the figures of release 2.0 to ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       28 of 28 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        4 of 5 items passed
           fail logic_power_mw: 10.709 (at most 10.5) [open: ...]
   PASS  faults       4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dlsync (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed except the logic power goal, which ``signoff/pending``
lists. The project's own checks passed (``own-checks: PASS sram-clocks
hold-report clock-report vt-share scan-shift xprop``), and
``check_targets`` reported 0 failed, with a starting utilization of 56.79% and
aspect 1.400.

============================================ ============== ==============
Figure                                       release 1.1    signoff-8
============================================ ============== ==============
setup at SS, func / shift (ps)               +28.7 / +4,479 +21.7 / +4,253
hold at SS, TT, FF                           +25.0, +15.3,  +33.7, +20.2,
                                             +8.1 ps        +11.4 ps
``clk_core`` skew with SRAM pins, SS         70.1 ps        73.9 ps
insertion, worst                             255.4 ps       287.9 ps
hold buffers                                 0.41%          1.01%
SLVT                                         9.83%          14.73%
IR drop, worst rail                          0.91%          0.44%
placed cells                                 37,384         39,868
power at the workload                        78.54 mW       47.86 mW
logic power                                  10.50 mW       10.71 mW
============================================ ============== ==============

Timing, power and IR figures are estimates, because the SRAMs have typical
abstract views only. The DRC deck ran on 71 of the die's 352 windows.
