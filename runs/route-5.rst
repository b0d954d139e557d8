route-5: chains in leaf order and 8 ps of hold margin cut the hold buffers tenfold
==================================================================================

Run ``route-5`` was ``make layout`` of commit ``f072cbd`` in a build folder of
its own at 8 threads, with the synthesized netlist of run ``route-4``, which
the same RTL and script give. It carries the three fixes of run ``hold-1`` and
the corrected end-of-segment rule of run ``route-4``. Whole sign-off run
``signoff-4`` then judged its database.

The new chain order moved 8,537 of the 8,585 scan flops within their chain
segments and proved that all 114,919 functional inputs kept their drivers.
Steps along the chains that change clock net fell from 3,637 to 587 of 8,566.
Chain lengths, lockup latches and the domains of each chain are unchanged
(seven chains of 536 flops and nine of 537).

Hold buffers, before and after
------------------------------

============================= ================ ================
Figure                        ``signoff-3``    ``signoff-4``
============================= ================ ================
Repair margin, tree and route 20 ps            8 ps
Repair margin, routed ECO     10 ps            5 ps
Buffers at placement          8                8
Buffers after the tree        3,047            116
Buffers at global route       419              168
Buffers in the shift ECO      279              33
Hold buffers in the layout    3,753 (4.33%)    325 (0.41%)
on scan inputs                3,407 (3.85%)    143 (0.17%)
within ``clk_core``           272 (0.24%)      87 (0.10%)
within ``clk_reg``            124 (0.16%)      84 (0.11%)
``clk_core`` and ``clk_half`` 35 (0.04%)       3 (0.00%)
at SRAM inputs                28 (0.03%)       8 (0.01%)
Placed cells, cell area       41,067, 6,616.7  37,355, 6,333.8
Hold WNS SS / TT / FF (both   +45.7 / +30.7 /  +25.0 / +15.3 /
modes, ps)                    +18.3            +8.1
Setup WNS at SS, func (ps)    +17.4            +28.7
============================= ================ ================

Buffer counts of the layout and their shares of standard-cell area come from
``make hold-report`` (before: run ``signoff-3``, after: on this layout with the
parasitics of ``signoff-4``). The counts of each repair step before come from
the logs of run ``hold-1``, which rebuilt the layout of ``signoff-3``. The hold WNS is the same in both modes at every
corner, and the worst path at FF runs within ``clk_core`` into a scan input.

IR drop, before and after
-------------------------

=============================== ============= =============
Rail                            ``signoff-3`` ``signoff-4``
=============================== ============= =============
``VDD``, worst node             1.78%         0.91%
``VSS``, worst node             1.97%         0.89%
``VDD``, worst standard cell    0.52%         0.61%
=============================== ============= =============

The coefficient SRAMs still hold the worst node of both rails (6.40 mV on
``VDD`` at ``coef_b``, 6.21 mV on ``VSS`` at ``coef_a``), now above the rest by
about 2 mV rather than 9. What limits them now is the M5 to M6 step: the
macro is 11.2 um tall, so two M6 straps of each net cross it. The block stays
within its 1.5% share of the 3% either way. Both drops are estimates, since the
SRAM power comes from their abstract Liberty and the assumed figures.

Not changed: the M7 straps (544 nm, one of each net every 9.6 um, 14.2% of the
M7 tracks), which join the horizontal M6 and M8 straps.
