signoff-10: whole sign-off with register clock gates, recorded
==============================================================

Run ``signoff-10`` was ``signoff run signoff/dlsync.toml -D
results=FOLDER --record`` on the layout of run ``route-11`` (the sources of
commit ``ec874de``), followed by ``make own-checks`` and ``make
own-checks-faults`` on the same layout and sign-off's parasitics. It wrote the
figures to ``runs/signoff.csv``, which commit ``31113fa`` holds.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       28 of 28 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed, the logic power goal included (10.324 mW against at most
10.5). The project's own checks passed (``own-checks: PASS sram-clocks
hold-report clock-report vt-share scan-shift xprop``). ``make
own-checks-faults`` gave 28 passed and 1 failed: the scan shift bench did not
fail on a netlist whose register clock gate ``clockgate$_1`` has its test
enable tied low, a listed miss (``doc/verification.rst``), while ``make
sram-clocks`` failed on the same fault in the layout, as it must.

============================================ ============== ============== ==============
Figure                                       release 1.1    signoff-9      signoff-10
============================================ ============== ============== ==============
setup at SS, func / shift (ps)               +28.7 / +4,479 +21.7 / +4,253 +28.2 / +4,485
hold at SS, TT, FF (ps)                      +25.0, +15.3,  +33.7, +20.2,  +30.1, +17.2,
                                             +8.1           +11.4          +10.8
``clk_core`` skew with SRAM pins, SS         70.1 ps        73.9 ps        68.8 ps
insertion, worst                             255.4 ps       287.9 ps       308.1 ps
                                                                           (``clk_half``)
``clk_core`` to ``clk_half``, worst          5.9 ps         9.5 ps         10.8 ps (TT)
hold buffers                                 0.41%          1.01%          0.52%
SLVT                                         9.83%          14.73%         12.94%
starting utilization                         56.00%         56.79%         56.71%
IR drop, worst rail                          0.91%          0.44%          0.37%
placed cells                                 37,384         39,868         38,800
power at the workload                        78.54 mW       47.86 mW       47.47 mW
logic power                                  10.50 mW       10.71 mW       10.32 mW
of it sequential                             4.60           4.48           4.08
of it combinational                          3.56           3.78           3.71
of it clock tree                             2.34           2.45           2.54
============================================ ============== ============== ==============

Timing, power and IR figures are estimates, because the SRAMs have typical
abstract views only, and the activity comes from a run without cell delays.
The DRC deck ran on 71 of the die's 352 windows.
