signoff-12: whole sign-off of release 2.1's layout, recorded
============================================================

Run ``signoff-12`` was ``signoff run signoff/dlsync.toml -D results=FOLDER
--record`` on the layout of run ``route-17`` (the sources of commit
``3491d0d``), from a checkout beside the lock, so that the lock was compared.
It wrote the figures to ``runs/signoff.csv`` (commit ``392a4d1``). The
project's own checks ran on the same layout with the parasitics of its
``--only`` run (``make own-checks``) and all passed.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check, new in this release, judged the pins, pin order, outline and
SRAM places against the start written from the pin table (``0 changes`` in
each). Coverage came to 98.66% of the lines and 97.32% of the branches, and
the mutants to the same five survivors as in release 2.0.

============================================ ============== ============== ==============
Figure                                       release 1.1    release 2.0    signoff-12
                                                            (signoff-11)
============================================ ============== ============== ==============
setup at SS, func / shift (ps)               +28.7 / +4,479 +28.2 / +4,485 +46.3 / +4,301
hold at SS, TT, FF, both modes (ps)          +25.0, +15.3,  +30.1, +17.2,  +31.1, +16.1,
                                             +8.1           +10.8          +8.3
``clk_core`` skew with SRAM pins, SS         70.1 ps        68.8 ps        62.2 ps
insertion, worst                             255.4 ps       308.1 ps       324.2 ps
                                                                           (``clk_half``, SS)
``clk_core`` to ``clk_half``, worst          5.9 ps         10.8 ps        21.2 ps (SS)
SRAM clock advance, SS and FF (flow)         59.5 ps at SS  54.5 to 68.6,  53.6 to 63.7,
                                                            28.3 to 37.0   30.0 to 39.4
hold buffers                                 0.41%          0.52%          0.58% (478)
SLVT                                         9.83%          12.94%         19.49%
starting utilization                         56.00%         56.71%         56.79%
IR drop, worst rail                          0.91%          0.37%          0.33%
placed cells                                 37,384         38,800         39,494
power at the workload                        78.54 mW       47.47 mW       47.59 mW
logic power                                  10.50 mW       10.32 mW       10.445 mW
of it sequential                             4.60           4.08           4.27
of it combinational                          3.56           3.71           3.72
of it clock tree                             2.34           2.54           2.45
============================================ ============== ============== ==============

Every power and IR figure is an estimate, and the DRC deck ran on 71 of the
die's 352 windows. The ``clk_half`` root pad is chosen after the tree to bring
its mean arrival within 8 ps of ``clk_core``'s on placement estimates; on the
routed layout the two lie 21.2 ps apart at SS (9.2 ps in run ``route-16``),
within the 25 ps of the specification but with little to spare, which is
listed as a weak point.
