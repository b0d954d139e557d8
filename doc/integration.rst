Dolina-DLSYNC integration
=========================

``dlsync`` is hardened once as a single flat block and delivered to chip
integration as a set of views. The modem carries two instances of it, one per
component carrier, and both are built from the same views. The block's
function, ports and registers are in :doc:`specification` and
:doc:`interface`. This page covers what you need to place, connect and time
the block at the top.

Views
-----

``make views`` builds every view into ``build/views/`` from the routed, filled
database of ``make layout``. It reads each view back and writes its figures to
``build/views/figures.txt``. The step fails if a view does not match the routed
design, if a faster corner's timing model is not faster, if a delivered
constraints file does not read cleanly in a plain timer session, or if hold
buffers take 10% of the standard-cell area or more.

======================= ==================================================================================
File                    Contents
======================= ==================================================================================
``dlsync.gds``          the final layout, merged with the kit's cells
``dlsync.lef``          abstract: outline, signal and supply pins, and obstructions
``dlsync_func_SS.lib``  timing model of the functional mode at SS (0.63 V, 100 C)
``dlsync_func_TT.lib``  timing model of the functional mode at TT
``dlsync_func_FF.lib``  timing model of the functional mode at FF
``dlsync_shift_SS.lib`` timing model of scan shift at SS
``dlsync_shift_TT.lib`` timing model of scan shift at TT
``dlsync_shift_FF.lib`` timing model of scan shift at FF
``dlsync.v``            final netlist, for flat timing and gate-level simulation
``dlsync_SS.spef``      extracted parasitics of the final netlist, one file per corner
``dlsync_TT.spef``
``dlsync_FF.spef``
``dlsync_func.sdc``     the block's functional constraints, readable in any OpenSTA session
``dlsync_shift.sdc``    the block's scan shift constraints, likewise
``dlsync_hold.rst``     hold buffers by the ends they serve, and hold WNS of each mode and corner
======================= ==================================================================================

The abstract blocks M1 to M9 over the whole outline, so your router goes around
the block and reaches it only at its pins. Each timing model is written in a
session that holds that corner's libraries alone, and from a copy of the
mode's delivered constraints without the ``set_driving_cell`` line. A model
written with several corners loaded takes the slow corner's figures, and a
driving cell on the clock port is counted into every arc. Every model's cell is
``dlsync``, and its library is named after the mode and corner
(``dlsync_shift_FF``), so read the three files of one mode into the three
corners of your timer. The kit has one set of extraction rules, so the three
SPEF files are the same extraction under three names. They come from
sign-off's extraction when it is newer than the routed DEF, and otherwise
``make views`` extracts them with the kit's rules. ``figures.txt`` says which.

Every timing session of ``make views`` reads the kit's Liberty with the
condition taken off the clock gates' falling arc (``ICGx*``). With ``SE`` held
at 1 that condition also turns off the gate's rising arc, and the timer then
leaves every register behind the gate unclocked. ``scan_en`` drives ``SE`` of
every clock gate in the block, so do the same at the top before you time scan
shift with the kit's views.

Constraints
~~~~~~~~~~~

The block's own constraints count each port budget from the mean arrival of
its clock at the block's registers, which a procedure of the sign-off command
(``at_mean_arrival``) finds on the built tree. The delivered constraints need
no such procedure. For each mode, ``make views`` reads the block's constraints
in one OpenROAD session with the routed layout, the delivered parasitics and
the libraries of SS, TT and FF, with the tree built. It takes the register
clock pin that the procedure returns for each clock, which is the one nearest
the mean arrival at all three corners, and writes it into the budget commands
as ``-reference_pin``. It leaves out the ``source`` line and the procedure
calls, and adds ``set_propagated_clock [all_clocks]`` at the end. Every other
line, comments included, is copied as it stands. Sign-off reads the block's
constraints one corner a session, so at a given corner it can take another
register near the same mean.

The reference pins are the same in both modes:

============ ============================================================== ======= ======= =======
Clock        Reference pin                                                  SS (ps) TT (ps) FF (ps)
============ ============================================================== ======= ======= =======
``clk_core`` ``correlator.i_tree.level[8].reduce.operand[116]$_DFF_P_/CLK`` 245.0   180.5   143.8
``clk_half`` ``output_stage.fft_data[24]$_DFFE_PP_/CLK``                    238.6   178.8   143.7
``clk_dfe``  ``input_stage.gen_entry[5].data[88]$_DFF_P_/CLK``              237.4   174.7   138.8
``clk_reg``  ``registers.port.reg_rdata[3]$_SDFFE_PP0P_/CLK``               151.5   112.0   89.6
============ ============================================================== ======= ======= =======

The times are each pin's clock arrival, midway between early and late, from
``make views`` on the layout of run ``signoff-4``, with sign-off's extraction.

``make views`` then reads each delivered file in a plain ``sta`` session, with
nothing loaded but the kit's TT Liberty and ``dlsync.v``. The read-back counts
every warning and error that the reader gives, every procedure or namespace
that the file defines, each mention of the sign-off procedures and each
missing clock, and fails unless all are zero. On the layout of run
``signoff-4`` both files read with no warning and no error. ``make views-sdc-faults`` shows that
the read-back can fail. It plants four faults in copies of ``dlsync_func.sdc``
and passes only where the read-back fails on each with the expected message:

========================================= =================================================
Fault planted in a copy                   Read-back on the views of ``signoff-4``
========================================= =================================================
``rst_core_n`` misspelt as ``rst_cor_n``  warning 366, port ``rst_cor_n`` not found
a synchronizer's cell pattern misspelt    warning 349, instance pattern not found
the ``source`` of the sign-off procedures the file defines ``at_mean_arrival`` and two more
one ``at_mean_arrival`` call              error, invalid command name, and the read stops
========================================= =================================================

Hold report
~~~~~~~~~~~

``dlsync_hold.rst`` counts the hold buffers of the routed layout and gives the
hold WNS of each mode and corner. The hold buffers are the instances that the
router's hold repair names ``hold`` and a number. The report fails where that
name matches no cell or a cell that is not a buffer. Each buffer's output is
followed through logic to the ends that it serves (register data and scan
inputs, SRAM input pins and output ports), and a register end is labelled with
the launch and capture clocks of its worst hold path at FF in the functional
mode. A buffer that serves several kinds of end is split between them by the
number of ends. Areas are cell outlines, and the standard-cell area leaves out
the SRAMs and the tap, fill and decap cells. The specification limits hold
buffers to 10% of the standard-cell area, and ``make views`` fails above it,
as ``make hold-report`` does.

The hold WNS is timed with the block's own constraints, as sign-off reads
them, with one corner loaded in each session and that corner's delivered
parasitics, because a session with several corners loaded can give the fast
corner slow delays.

============================ ======= ========== ==================
Ends served                  Buffers Area (um2) Share of cell area
============================ ======= ========== ==================
scan inputs (``SI``)         143     10.95      0.17%
``clk_reg`` to ``clk_reg``   84      7.20       0.11%
``clk_core`` to ``clk_core`` 87      6.55       0.10%
SRAM input pins (estimate)   8       0.82       0.01%
``clk_half`` to ``clk_core`` 2       0.12       0.00%
``clk_core`` to ``clk_half`` 1       0.07       0.00%
``clk_half`` to ``clk_half`` 1       0.02       0.00%
ends with no timed hold path 2       0.15       0.00%
all hold buffers             325     25.88      0.41%
============================ ======= ========== ==================

The standard cells cover 6,333.81 um2. The hold WNS is the same in both modes
(an estimate, because the set of paths includes those into the SRAMs):

============= ==== ==== ====
Hold WNS (ps) SS   TT   FF
============= ==== ==== ====
``func``      25.0 15.2 8.1
``shift``     25.0 15.2 8.1
============= ==== ==== ====

In every case the worst path runs within ``clk_core`` into a scan input. Both
tables come from ``make views`` on the layout of run ``signoff-4``. Sign-off's own
hold reports of the same layout give the same slacks to within 0.1 ps.

Scan shift models
~~~~~~~~~~~~~~~~~

The shift models time scan shift through the block as ``dlsync_shift.sdc``
sets it: every clock pin at 100 MHz from one source, ``scan_en`` and
``scan_mode`` held at 1, and each reset acting on its registers through the
bypass of its synchronizer. ``scan_en`` and ``scan_mode`` are constants there,
so they have no arcs in these models. Hold them at 1 by case analysis at the
top too. The table gives the figures as for the functional models under Port
timing, with every clock at one period. Each scan output has its arcs from the
clock of the last register of its chain, and the figure is the worst of all
16 outputs. A reset's setup and hold are at its own clock.

============================================= ============ ============ ============
Figure (ps)                                   SS           TT           FF
============================================= ============ ============ ============
clock to ``scan_out``, late and early         725.3, 377.6 500.1, 266.1 372.9, 203.5
``scan_in`` setup and hold at ``clk_core``    -0.2, 187.5  -21.1, 138.9 -31.7, 111.5
``rst_core_n`` setup and hold at ``clk_core`` 399.4, 162.2 255.0, 125.5 177.7, 106.4
``rst_half_n`` setup and hold at ``clk_half`` 208.9, 185.1 133.0, 133.7 91.0, 105.2
``rst_dfe_n`` setup and hold at ``clk_dfe``   317.4, 149.2 200.9, 113.2 139.5, 93.0
``rst_reg_n`` setup and hold at ``clk_reg``   974.4, 120.6 634.1, 86.6  442.9, 70.5
============================================= ============ ============ ============

The figures come from ``make views`` on the layout of run ``signoff-4``, with
sign-off's extraction. The clock insertion is the same as in the
functional models. ``make views`` checks the shift models as it checks the
functional ones: their pins against the abstract, a timed path at every corner
for each group of ports above, and scan output delays and minimum periods
that fall from SS to FF.

Outline and pins
----------------

The outline is 218.700 x 157.410 um. Signal pins are on M4 on the west and east
edges and on M5 on the north edge, with nothing on the south edge, where the
SRAM row stands. The edges follow the floorplan of :doc:`specification`, and
the positions below are along the edge from the south-west corner.

======== ===== ============================================================ ==================
Edge     Layer Pins                                                         Position (um)
======== ===== ============================================================ ==================
west     M4    ``clk_dfe``, ``rst_dfe_n``                                   100.0 to 100.1
west     M4    ``dfe_valid``, ``dfe_slot``, ``dfe_data[127:0]``             127.8 to 140.2
east     M4    ``fft_valid``, ``fft_sym``, ``fft_ant``, ``fft_data[63:0]``  90.3 to 96.6
north    M5    ``rst_reg_n``, ``reg_*``, ``clk_reg``                        23.4 to 31.1
north    M5    ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``            66.4 to 106.1
north    M5    ``scan_mode``, ``rst_half_n``, ``rst_core_n``                105.3 to 106.3
north    M5    ``clk_core``, ``clk_half``, side by side                     111.2 to 111.3
north    M5    ``tim_strobe``, ``tim_lock``, ``tim_timing[23:0]``           116.0 to 118.4
======== ===== ============================================================ ==================

The supply pins are on M9 alone: 22 straps of ``VDD`` and 22 of ``VSS``, each
1.6 um wide, from y = 2.151 to 155.259 um, at a pitch of 9.6 um. ``VSS`` starts
at x = 5.36 um and ``VDD`` at x = 8.56 um. Your grid must land on these straps,
because the abstract blocks M9 everywhere else.

The block is laid out in R0, with the sample stream on the west and the FFT on
the east. A mirrored copy (MY) has them the other way round. Place each copy
with ``place_macro`` so that its pins fall on your tracks.

Clocks
------

=============== ============= =================================================================
Pin             Frequency     Relation
=============== ============= =================================================================
``clk_core``    1,062.5 MHz   from the modem PLL
``clk_half``    531.25 MHz    ``clk_core`` / 2, rising with it, timed with it inside the block
``clk_dfe``     245.76 MHz    asynchronous to every other clock
``clk_reg``     250 MHz       asynchronous to every other clock
=============== ============= =================================================================

Inside the block the ``clk_core`` and ``clk_half`` trees are matched to within
25 ps from their pins (6.3 ps apart at SS in run ``signoff-4``). The paths between the two domains are inside the block
and are not in the timing models, so timing with the models cannot see skew
between the two pins. Deliver both clocks to their pins with the same arrival,
and check the crossing in flat timing with ``dlsync.v`` and the SPEF of each
instance (``read_spef -path INSTANCE``).

In scan shift every clock pin runs at 100 MHz from one tester source.

Port timing
-----------

Every port except the clocks and resets has a register at the boundary. The
block was closed with each input driven by a ``BUFx2_ASAP7_75t_R`` and each
output loaded with 10 fF, against these budgets of the specification:

====================================================== ============ ==========================
Ports                                                  Clock        Budget outside the block
====================================================== ============ ==========================
``dfe_*``                                              ``clk_dfe``  input delay 2,000 ps
``fft_*``                                              ``clk_half`` output delay 750 ps
``tim_*``                                              ``clk_core`` output delay 420 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   ``clk_reg``  input delay 1,600 ps
``reg_ack``, ``reg_rdata``                             ``clk_reg``  output delay 1,600 ps
====================================================== ============ ==========================

The budgets count from the mean arrival of the clock at the block's boundary
registers. The arcs of the timing models count from the clock pin, so they
contain the block's insertion delay. A top whose own registers are clocked at
the block's mean insertion sees exactly the budgets above.

The table gives the models' figures at the pins, with no slew at the clock and
data pins and 10 fF on each output. A setup time is how long before the clock
edge at the pin the data must arrive, and a hold time how long after it the
data must stay. Each output has an early and a late arc from its clock. The
figures come from ``dlsync_func_SS.lib``, ``dlsync_func_TT.lib`` and
``dlsync_func_FF.lib`` of ``make views`` on the layout of run ``signoff-4``, with
sign-off's extraction.

=================================================== ================ ================ ================
Figure (ps)                                         SS               TT               FF
=================================================== ================ ================ ================
``clk_core`` to ``tim_*``, late and early           489.5, 410.2     342.5, 291.3     258.3, 224.1
``clk_half`` to ``fft_*``, late and early           430.7, 378.9     303.5, 272.8     230.9, 211.0
``clk_reg`` to ``reg_ack``, ``reg_rdata``           516.5, 342.6     348.0, 245.0     252.9, 189.5
``dfe_*`` setup and hold at ``clk_dfe``             231.7, 151.3     147.3, 114.3     104.1, 94.6
``reg_*`` inputs, setup and hold at ``clk_reg``     -2.0, 124.9      -12.1, 93.3      -16.4, 72.9
``clk_core`` insertion (estimate)                   172.2 to 249.5   126.4 to 186.2   98.3 to 151.8
``clk_half`` insertion                              225.8 to 231.6   170.2 to 174.5   137.5 to 140.8
``clk_dfe`` insertion                               196.6 to 211.9   148.8 to 160.3   120.8 to 130.4
``clk_reg`` insertion                               138.6 to 145.9   102.7 to 108.9   82.3 to 88.5
``clk_core`` minimum period (estimate)              920.4            676.1            552.9
=================================================== ================ ================ ================

The arcs come out the same with and without the constraints' 5% derate, so
derate the ``dlsync`` cell at the top as you derate any other cell. These
models hold ``scan_en`` and ``scan_mode`` at 0, and the scan shift models are
described under Views. The model writer drops exceptions given with
``-through`` or ``-to``, so where the constraints only bound a port (the scan
outputs) the models can be tighter than the block. The ``area`` in the models is not the outline. Take the footprint from the LEF.

Resets and scan
---------------

Each of ``rst_core_n``, ``rst_half_n``, ``rst_dfe_n`` and ``rst_reg_n`` is active
low and asynchronous at its pin, with no hold requirement there. Each enters a
two-stage synchronizer on its own clock, so its clock must run while it is low.
Hold a reset low for at least two cycles of its own clock. You may reset one
domain alone. The block clears both sides of every crossing itself, and
:doc:`interface` states what each reset alone does.

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 536 or 537
flip-flops each. The scan report of the flow
(``build/flow/reports/asap7/dlsync/base/scan_chains.txt``) lists the order and
the domains of each chain. Where a chain passes from one domain to the next it
has a lockup latch. For shift, set ``scan_en`` and ``scan_mode`` to 1 and run
every clock pin from the tester source. ``scan_mode`` also bypasses the reset
synchronizers, so each reset pin then acts on its registers directly. In
shift, ``scan_in`` and ``scan_out`` have 4 ns budgets against the 100 MHz clock.
In functional mode tie ``scan_en`` and ``scan_mode`` to 0.

Power and IR drop
-----------------

The static IR drop must stay within 3% of the supply on each rail, measured
from the modem's supply to the cells. The drops of the levels add, so the 3% is
split in two halves. The block keeps its own drop, measured by sign-off with
the supply held at its M9 pins, to at most 1.5% per rail, and your grid may
lose at most the other 1.5% (10.5 mV at 0.7 V) between the supply and the
block's pins, with both instances drawing their power. In run ``signoff-4`` the
block's own drop was 0.91% on ``VDD`` and 0.89% on ``VSS``, at the coefficient
SRAMs in the north-east corner (an estimate, see below). For the analysis, each
instance's SRAMs draw their Liberty power at the workload plus 35 mW (4 mW for
each 256x128, 2 mW for the 64x256 and 0.5 mW for each 64x21).

Estimates
---------

The kit's SRAM views are abstract and have one typical table for every
corner. Figures that rest on them are estimates: the ``clk_core`` minimum
period of the models, the earliest ``clk_core`` insertion (at the SRAM clock
pins), every path inside the block into or out of an SRAM, with its hold at FF
and the hold buffers at SRAM inputs in ``dlsync_hold.rst``, and the power and
static IR drop, whose SRAM part is that Liberty's power plus the assumed
figures above. The port arcs start or end at boundary registers, and no port
path passes through an SRAM.
