ir-2: the flow's static drop and sign-off's on release 3.0's layout
===================================================================

Run ``ir-2`` is ``make drop-report FLOW_THREADS=2`` on the layout of run
``route-26`` (equal to ``route-25``), 63 s. Sign-off's figure comes from run
``signoff-21`` on the same layout.

.. code-block:: text

   6_report.log    Total power      : 9.11e-02 W
   6_report.log    Worstcase IR drop: 4.23e-02 V    Percentage drop  : 6.72 %    (VDD)
   6_report.log    Worstcase IR drop: 5.99e-02 V    Percentage drop  : 9.51 %    (VSS)
   drop-report: stock
   power 91.13 mW: logic 72.881 mW, SRAMs 18.253 mW from Liberty and 0.000 mW assumed
   VDD worst 42.31 mV (6.72%) at _50046_/VDD (102.357, 123.930) M1, 83 cells within 2 um drawing 1585.4 uW
   VSS worst 59.92 mV (9.51%) at _50044_/VSS (102.330, 124.200) M1, 86 cells within 2 um drawing 1743.6 uW
   drop-report: workload
   activity of 173050 of 175708 pins from workload.saif, 2658 clock pins at the constraints' periods
   power 48.36 mW: logic 11.221 mW, SRAMs 2.138 mW from Liberty and 35.000 mW assumed
   VDD worst 4.46 mV (0.64%) at clkbuf_leaf_9_clk_core/VDD (182.736, 44.010) M1, 78 cells within 2 um drawing 27.6 uW
   VSS worst 4.16 mV (0.59%) at clkbuf_leaf_9_clk_core/VSS (182.736, 44.280) M1, 75 cells within 2 um drawing 27.2 uW

================================ ================== ================== ==================
Figure                           Final report       ``drop-report``,   Sign-off ``ir``
                                 (stock)            workload           (``signoff-21``)
================================ ================== ================== ==================
Power                            91.13 mW           48.36 mW           48.34 mW
Corner, supply                   slow, 0.63 V       typical, 0.70 V    typical, 0.70 V
VDD worst                        6.72%              0.64%              0.51%, 3.58 mV
VSS worst                        9.51%              0.59%              0.48%, 3.37 mV
Worst node                       ``_50046_``,       ``clkbuf_leaf_9_`` ``clkbuf_leaf_9_``
                                 (102.4, 123.9)     ``clk_core``,      ``clk_core``,
                                                    (182.7, 44.0)      (182.7, 44.0)
================================ ================== ================== ==================

The stock figure is higher than release 2.3's (5.49% and 5.78%) for the same
reason that run ``ir-1`` found: with the timer's default activity the logic
draws 72.9 mW instead of 11.2 mW, most of it along the correlator's and
resampler's adder chains, and the worst node sits in that arithmetic
(``_50046_`` at 1.59 mW within 2 um). With the workload's activity the worst
node is a ``clk_core`` leaf buffer that drives 27.6 uW within 2 um, and no
longer the SRAM clock feeds where release 2.3's worst node lay. The router's
grid model reads more drop than sign-off's for the same power (run ``ir-1``).
Sign-off's ``ir`` is the judge.
