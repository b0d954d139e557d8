trace-1: four rises from release 2.1 to 2.2
===========================================

Run ``trace-1`` traced four figures that rose from release 2.1 to release 2.2
and that runs ``route-18`` and ``signoff-15`` left untraced. It read two clean
builds: release 2.2 (commit ``42407f1``, the build of run ``signoff-17``) and
release 2.1 (commit ``0e50635``, whose routed DEF has the checksum of run
``signoff-14``). Both
start from the same synthesized netlist (``1_2_yosys.v`` and
``1_synth.odb`` are byte for byte equal), so every synthesized cell has the
same name in both layouts. Besides the reports, instance places and masters
were read from the flow's database at each placement stage and at the tree
stage, the final DEFs were walked for hold buffers and the ``clk_reg`` tree,
and a timing session of the router read the tree stage's database with
placement parasitics. No layout was changed.

============================================ ============ ============ ===============================
Figure                                       Release 2.1  Release 2.2  Cause found
============================================ ============ ============ ===============================
thresh to multiplier, worst before repair    met          -88.5 ps     in part, placement left open
hold buffers                                 478          770          in part
static IR drop, worst rail                   0.33%        0.51% (VSS)  yes
``clk_reg`` mean insertion at SS             173.8 ps     229.0 ps     in part, two more levels
============================================ ============ ============ ===============================

Threshold register to the multiplier
------------------------------------

``flow/reports/cts_unrepaired.tsv`` of release 2.2 lists 34 failing setup
endpoints before the tree stage's repair, 26 of them from
``registers.core.thresh``. That of release 2.1 lists 39, none from
``thresh``. The worst path (``cts_unrepaired_worst.txt``, lines 28 to 94):

.. code-block:: text

   28            30.0    1.3  358.1 ^ registers.core.thresh[6]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_SL)
   29   2  20.5 176.2  118.1  476.2 v registers.core.thresh[6]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_SL)
   37  40  27.5  63.1   53.3  638.4 v rebuffer2506/Y (BUFx4_ASAP7_75t_SL)
   85            29.2    4.0 1250.9 ^ control.product_high[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   87                   20.9 1241.7   clock reconvergence pessimism
   94                         -88.5   slack (VIOLATED)

The launching flop is an SDFHx1 that drives 20.5 fF with a slew of 176 ps.
Its output has two loads at the tree stage: the inverter ``_41639_`` beside
it and the scan input of ``correlator.window[3][46][1]``. The chain order
after the tree (``scan_chains_cts.txt``, lines 4606 to 4608) puts
``thresh[6]`` at the head of chain 8, alone on ``clknet_leaf_80_clk_core``,
and the next element on a correlator leaf:

.. code-block:: text

   4606 chain 8 flops 574 lockups 0 leaves
   4607 flop registers.core.thresh\[6\]$_SDFFE_PP1P_ clknet_leaf_80_clk_core
   4608 flop correlator.window\[3\]\[46\]\[1\]$_DFF_P_ clknet_leaf_49__10519_

Placement of the eight ``thresh`` flops and the 48 ``product_high`` flops
(centroids in um) and the master of ``thresh[6]``:

=========================== ===================== ===================== =====================
Stage                       Multiplier, 2.1 / 2.2 thresh, 2.1 / 2.2     thresh[6], 2.1 / 2.2
=========================== ===================== ===================== =====================
first global placement      (51.9, 100.3) /       (73.3, 99.9) /
                            (55.5, 98.9)          (73.4, 98.3)
global placement            (30.0, 54.0) /        (54.6, 89.6) /        SDFHx4 L / SDFHx1 SL
                            (45.5, 98.4)          (56.8, 95.8)
after the tree              (29.8, 54.0) /        (54.1, 89.6) /        SDFHx4 L / SDFHx4 L
                            (45.5, 98.3)          (56.6, 96.2)
=========================== ===================== ===================== =====================

The multiplier did not move north in release 2.2. Both layouts start it
beside the control registers, and release 2.1's timing-driven global
placement pulled it 46 um south and 22 um west, while release 2.2's left it at the register
block's threshold flops. In release 2.1 ``thresh[6]`` drove the distant
multiplier, so global placement sized it to SDFHx4. In release 2.2 the
multiplier lay about 13 um away, and it stayed an SDFHx1. The scan order, chosen
after placement, then hung a 110.8 um hop on its output (67.7 um in release
2.1, behind an SDFHx4). The clocks add little. With placement parasitics at
SS the launch is 42.4 ps later than the capture in release 2.1 (346.0 and
303.6 ps) and 48.8 ps later in release 2.2 (357.5 and 308.7 ps).

Cause: a small threshold flop, left small because its functional loads were
near, drives a long scan hop that the chain order added after placement. Its
slow output reaches the multiplier through the 40-load ``rebuffer2506``. The
repair made it an SDFHx4, after which the same path met by 80.4 ps at the
tree stage. What turned global placement differently is not known. The spare
clusters are the only change to its inputs.

A later layout should buffer a scan hop that is long (for example over
40 um) at the chain order, or order each leaf's chain by place, so that a
functional output never carries the scan wire. It should also resize after
the chain order for loads as well as slews.

Hold buffers
------------

The hold report (``checks/hold_report/hold_report.rst``) of each build:

===================== ============ ============
Served ends           Release 2.1  Release 2.2
===================== ============ ============
scan inputs (SI)      153          308
SRAM input pins       63           175
clk_core to clk_core  32           126
clk_reg to clk_reg    84           96
clk_core to clk_half  143          60
clk_half to clk_core  0            2
untimed ends, ports   5            5
all                   478          770
===================== ============ ============

A buffer that serves several kinds of end is split between them, so the rows
need not add up to the total.

Hold buffers are numbered in the order of insertion, which, with the
router's log of each stage, gives the stage of each. Each buffer was followed
to the end it serves in the final DEF:

=================== =========== =========== ================================================
Stage               Release 2.1 Release 2.2 Largest changes (2.1 to 2.2)
=================== =========== =========== ================================================
placement           33          44          resampler SRAM write data 18 to 31
tree stage          165         184         correlator SI 5 to 35, spare chains 0 to 11,
                                            ``output_stage`` (clk_half) 40 to 0
global route        179         479         ``gen_bank[2]`` SRAM write data 104 (1 in all of 2.1), control
                                            D 3 to 77, SI of input, resampler and control
                                            +62, spare chains 0 to 15
routed ECO (shift)  101         63          ``output_stage`` (clk_half) 42 to 1
=================== =========== =========== ================================================

The rise lies at global route (``5_1_grt.log``). There release 2.1's setup
repair resized 7,576 cells before the hold repair, which then found 6
endpoints under its 8 ps aim and inserted 179 buffers. Release 2.2's repair,
which changes a few cells at a time, found no setup violation, and the hold
repair found 19 endpoints and inserted 479. In both, most buffers came after
the worst endpoint stopped moving. Release 2.1's worst stayed at 9.065 ps
(``resampler.history[1][37]/SI``) while the count went from 31 to 179.
Release 2.2's stayed at 8.584 ps (``dfe_reset.stage2/SI``) while it went
from 79 to 479.

The 104 buffers on the write data of ``resampler.gen_bank[2].delay_sram``
are not explained by the tree or by placement. At the tree stage's output, with
placement parasitics at FF, every one of its 128 write-data pins had at least
21.3 ps of hold slack (21.2 ps in release 2.1), and no endpoint of either
build lay under 8 ps. In the final layouts the bank's ``bank_wdata`` flops
are clocked 34.9 ps after the SRAM at FF (31.7 ps in release 2.1). The
endpoints came under the aim only with the global route's wire estimates,
which were not timed here.

Of the named causes, the spare flops' scan paths, timed in the flow by
``flow/spares_timing.tcl``, take 28 buffers (11, 15 and 2 by stage). The
chains have no lockup latch (``lockups 0`` in every chain), so none serves
one. The closer ``clk_half`` (2.8 ps ahead of ``clk_core`` in the flow
against 22.0 ps behind, run ``route-18``) took 83 buffers away from
``clk_core`` to ``clk_half`` paths. The option that keeps the repair to a few cells did not
raise the global route's buffers on release 2.1's layout (181 and 197
against 179, run ``clock-1``, variants ``d0`` and ``d1``), so it alone does
not explain the rise.

A later layout should stop the hold repair at global route once the worst
endpoint has not moved for a few rounds, or leave hold at global route to the
endpoints under the aim and finish it in the routed ECO on extracted wires.
The flow should also write the endpoints that the hold repair starts from, so
that the next rise can be traced.

Static IR drop
--------------

Sign-off's ``ir`` folder of each build (``VSS.log``, ``VDD.log``, the
voltage and current maps, and the power per instance in ``VSS.tcl``):

.. code-block:: text

   release 2.1  VSS.log:5   Total power      : 4.76e-02 W
                VSS.log:10  Worstcase IR drop: 2.34e-03 V
                VSS.log:11  Percentage drop  : 0.33 %
   release 2.2  VSS.log:5   Total power      : 4.74e-02 W
                VSS.log:10  Worstcase IR drop: 3.59e-03 V
                VSS.log:11  Percentage drop  : 0.51 %

The VDD drop rose from 2.30 to 2.95 mV (0.33% to 0.42%). The average drop
fell slightly (0.293 to 0.287 mV on VSS), as did the power. The worst node
moved:

============================= ========================================= ============================================
                              Release 2.1                               Release 2.2
============================= ========================================= ============================================
worst VSS node                ``resampler.history_gate.gate``,          ``sram_clock_feed_6``, ``clkbuf_leaf_0_clk_core``,
                              (183.4, 28.6), 2.34 mV                    (150.0, 88.6), 3.59 mV
cells within 2 um of (150.0,  79, 5.0 uW, 0.76 mV                       75, 84.1 uW, 3.59 mV
88.6)
``clkbuf_leaf_0_clk_core``    (93.0, 101.5) with feeds 0, 1, 2, 4, 7:   (149.6, 88.3) with feeds 5 to 10
and its SRAM clock feeds      77.9 uW within 2 um, 1.82 mV
============================= ========================================= ============================================

In release 2.2 the tree put the ``clk_core`` leaf buffer that feeds the
SRAMs (BUFx12, 25.5 uW) and six SRAM clock feed buffers (BUFx6f to BUFx12,
about 11 uW each) within 1.3 um of each other, at the mouth of a delay banks'
pin channel. Release 2.1 had a like group (78 uW) at (93.0, 101.5), where the
grid gave 1.82 mV. The new place gives about twice the drop for each
microwatt (0.043 against 0.023 mV/uW). The cells near it are not denser (75
against 79 within 2 um), the spare cells draw 5.2 uW in all and the nearest
cluster (05) lies 14 um away, and the total power fell. The cause is the place of the clock feed
group on the grid. Why the tree put it there was not traced.

A later layout should spread the SRAM clock feeds of one leaf over a few rows,
or place them beside a strap, because they are the block's densest draw. The
drop stays far within the block's 1.5%.

``clk_reg`` insertion
---------------------

The project's clock report (``checks/clock_report``):

.. code-block:: text

   release 2.1  SS.log:64   clock_report: corner SS clock clk_reg 135 sinks (0 SRAMs), latency 170.6 to 176.2 ps, mean 173.8, skew 5.6
   release 2.2  SS.log:115  clock_report: corner SS clock clk_reg 137 sinks (0 SRAMs), latency 226.0 to 232.0 ps, mean 229.0, skew 6.0

The mean rose by 55.2 ps at SS and by 31.5 ps at FF (103.3 to 134.8 ps). The
tree builder's log of the tree stage (``4_1_cts.log``) gives 27 buffers, a
depth of 5, 601 um of wire and 181.9 to 189.7 ps for release 2.1, and 54
buffers, a depth of 6 to 7, 606 um of wire and 241.6 to 244.7 ps for release
2.2. Walking the tree in the final DEFs:

========================================= ===================== =====================
Figure                                    Release 2.1           Release 2.2
========================================= ===================== =====================
sink pins (flops and clock gates)         98                    99
buffers from the port, most / fewest      5 (90 sinks) / 4 (8)  7 (90 sinks) / 6 (9)
mean length along the tree to a sink      161.8 um              152.8 um
root buffer                               (28.7, 154.7)         (25.2, 148.5)
========================================= ===================== =====================

The tree is two buffer levels deeper, and the extra buffers stand on one
spot. For example ``clkbuf_3_0_0``, ``clkbuf_4_0_0``, ``clkbuf_5_0_0`` and
``clkbuf_6_0__f`` all lie at (24 to 25, 153). The wire did not lengthen, and
the port is where release 2.1 has it. The one new sink is ``spare_01_gate``
at (125.9, 102.3), inside the other sinks' bounds, reached through
``clkbuf_3_7_0``, ``clkbuf_4_8_0``, ``clkbuf_5_10__f`` and
``clkbuf_leaf_4``, all within 1.3 um of each other.

Cause: the tree builder balanced ``clk_reg`` with two more levels of buffers
stacked in place, about 27 ps each at SS. Whether the spare gate, the only
new sink and a clock gate, made it choose the deeper tree was not tested.

A later layout should bound the ``clk_reg`` tree's depth or check it after
the tree stage. To settle the cause, the tree stage can be run on release
2.2's placed database once with ``spare_01`` moved to another domain.

Not checked
-----------

The timing of global route was not repeated, so the endpoints that the hold
repair started from at that stage are known only from its log. No placement
or tree stage was run again, so the two causes left open (what turned global
placement, and why the ``clk_reg`` tree is deeper) rest on the reports and
databases alone. The tree stage's timing was read with placement parasitics,
not with those of the routed layout.
