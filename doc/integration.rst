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
design or if a faster corner's timing model is not faster.

======================= ==================================================================================
File                    Contents
======================= ==================================================================================
``dlsync.gds``          the final layout, merged with the kit's cells
``dlsync.lef``          abstract: outline, signal and supply pins, and obstructions
``dlsync_SS.lib``       timing model at SS (0.63 V, 100 C), functional mode
``dlsync_TT.lib``       timing model at TT
``dlsync_FF.lib``       timing model at FF
``dlsync.v``            final netlist, for flat timing and gate-level simulation
``dlsync_SS.spef``      extracted parasitics of the final netlist, one file per corner
``dlsync_TT.spef``
``dlsync_FF.spef``
``dlsync.sdc``          the block's functional constraints as delivered
======================= ==================================================================================

The abstract blocks M1 to M9 over the whole outline, so your router goes around
the block and reaches it only at its pins. Each timing model is written in a
session that holds that corner's libraries alone, and from a copy of the
functional constraints without the ``set_driving_cell`` line. A model written
with several corners loaded takes the slow corner's figures, and a driving
cell on the clock port is counted into every arc. The kit has one set of
extraction rules, so the three SPEF files are the same extraction under three
names. They come from sign-off's extraction when it is newer than the routed
DEF, and otherwise ``make views`` extracts them with the kit's rules.
``figures.txt`` says which.

``dlsync.sdc`` sources the sign-off command's SDC procedures for the port budgets
(``at_mean_arrival``), so read it where those procedures are installed.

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
25 ps from their pins (4.6 ps apart at SS in run ``signoff-3``). The paths between the two domains are inside the block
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
figures come from ``make views`` in run ``signoff-3`` (commit ``0d2c3ee``), with
sign-off's extraction.

=================================================== ================ ================ ================
Figure (ps)                                         SS               TT               FF
=================================================== ================ ================ ================
``clk_core`` to ``tim_*``, late and early           515.9, 410.3     358.5, 290.2     269.0, 221.3
``clk_half`` to ``fft_*``, late and early           456.1, 398.3     321.2, 286.3     243.4, 220.5
``clk_reg`` to ``reg_ack``, ``reg_rdata``           525.8, 364.4     357.0, 258.7     260.1, 197.8
``dfe_*`` setup and hold at ``clk_dfe``             251.1, 163.2     159.6, 123.4     111.3, 103.0
``reg_*`` inputs, setup and hold at ``clk_reg``     12.7, 133.3      -4.7, 95.8       -10.5, 74.2
``clk_core`` insertion, earliest to latest          194.9 to 270.6   138.4 to 198.4   105.2 to 160.2
``clk_half`` insertion                              245.7 to 252.5   184.4 to 189.4   147.7 to 151.7
``clk_dfe`` insertion                               206.1 to 226.5   157.4 to 171.8   129.4 to 140.0
``clk_reg`` insertion                               154.6 to 165.5   112.9 to 121.7   88.4 to 96.7
``clk_core`` minimum period (estimate)              923.9            673.2            550.5
=================================================== ================ ================ ================

The arcs come out the same with and without the constraints' 5% derate, so
derate the ``dlsync`` cell at the top as you derate any other cell. The models
hold the functional mode only (``scan_en`` and ``scan_mode`` at 0). The model
writer drops exceptions given with ``-through`` or ``-to``, so where the
constraints only bound a port (the scan outputs) the models can be tighter
than the block. The ``area`` in the models is not the outline. Take the footprint from the LEF.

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
from the modem's supply to the cells. The drops of the levels add, so the 3%
is shared. Sign-off measures the block's own drop with the supply held at its
M9 pins. Your grid may then lose at most 3% minus that figure between the
supply and the block's pins, with both instances drawing their power. In run
``signoff-3`` the block's own drop was 1.78% on ``VDD`` and 1.97% on ``VSS``
(13.8 mV, at the coefficient SRAMs in the north-east corner), so your grid may
lose at most 1.03% (7.2 mV at 0.7 V) on ``VSS`` and 1.22% on ``VDD``. For the analysis, each
instance's SRAMs draw 35 mW (4 mW for each 256x128, 2 mW for the 64x256 and
0.5 mW for each 64x21), so the two instances draw 70 mW in SRAMs before the
logic.

Estimates
---------

The kit's SRAM views are abstract and have one typical table for every
corner. Figures that rest on them are estimates: the ``clk_core`` minimum
period of the models, the earliest ``clk_core`` insertion (at the SRAM clock
pins), and every path inside the block into or out of an SRAM, with its hold
at FF. The port arcs start or end at boundary registers, and no port path
passes through an SRAM.
