signoff-15: whole sign-off of release 2.2's layout, recorded
============================================================

Run ``signoff-15`` was ``signoff run signoff/dlsync.toml -D results=FOLDER
--record`` on the layout of run ``route-18``, from a checkout beside the lock
at commit ``011a9c4``, so that the lock was compared. It wrote the figures to
``runs/signoff.csv``. The project's own checks ran on the same layout with
the parasitics of run ``spares-2`` (the same layout and extraction), and all
passed, as did ``make views`` and ``make own-checks-faults``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0, spare_*_gate/ENA = 1
   PASS  rtl          6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync: 30 passed; not applicable: antenna, rebuilt, levels, record

   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   clock_report: SS     mean insertion of clk_core 314.5 ps against clk_half 311.6 ps: 2.9 ps apart
   clock_report: TT     mean insertion of clk_core 230.3 ps against clk_half 230.3 ps: 0.0 ps apart
   clock_report: FF     mean insertion of clk_core 182.4 ps against clk_half 182.5 ps: 0.1 ps apart
   vt_share: PASS SLVT is 7.10% of 40391 design cells (at most 35%)
   spare_report: distance: 40391 design cells; the farthest from a cluster centre is
                 half_reset.reset_invert (INVx2_ASAP7_75t_L) at (193.536, 152.685), 32.50 um from cluster 12
   spare_report: PASS 408 spares in 17 clusters

With the spare gates held open in the comparison, ``rtl`` is a full proof
again (6 of 6 items, no point on random runs), as in release 2.1.

============================================ ============== ==============
Figure                                       release 2.1    signoff-15
============================================ ============== ==============
setup at SS, func, shift (ps)                +46.3, +4,301  +33.6, +4,392.7
hold at SS, TT, FF, worst mode (ps)          +31.1, +16.1,  +31.4, +15.5,
                                             +8.3           +8.2
power at the workload (mW, estimate)         47.59          47.38
logic power (mW, estimate)                   10.445         10.233
of it the spares (mW)                        0              0.005
cell area (um2)                              6,762.8        6,857.7
timed endpoints                              39,932         39,950
exceptions                                   26             28
IR drop, worst rail                          0.33%          0.51% (VSS)
skew, worst domain (ps)                      62.2           64.0
insertion, worst (ps)                        324.2          323.0
hold buffers                                 0.58%          0.92%
SRAM advance at SS, FF (ps)                  53.6 to 63.7,  56.3 to 63.0,
                                             30.0 to 39.4   30.2 to 39.1
============================================ ============== ==============

The spares draw 5.2 uW over the workload by sign-off's power by instance,
nearly all in the 17 gates' clock pins. The two new exceptions are the
``set_logic_dc`` lines on the spare gates' outputs, one in each mode. The
worst drop lies at (150.0, 88.6 um), at the mouth of a delay banks' pin
channel, and stays within the block's 1.5%. Why it rose from 0.33% was not
traced.
