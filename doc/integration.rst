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
database of ``make layout``. The layout, abstract, netlist and parasitics are
the same at both grades and are written once. The timing models, the plain
constraints and the hold report are written for each grade, into
``build/views/1125/`` (``clk_core`` at 1,125 MHz) and ``build/views/1062/``
(1,062.5 MHz). The step reads each view back and writes its figures to
``figures.txt`` in each grade's folder. It fails if a view does not match the
routed design, if a faster corner's timing model is not faster, if a
delivered constraints file does not read cleanly in a plain timer session or
holds another grade's period, or if hold buffers take 10% of the
standard-cell area or more.

============================== ==================================================================================
File                           Contents
============================== ==================================================================================
``dlsync.gds``                 the final layout, merged with the kit's cells
``dlsync.lef``                 abstract: outline, signal and supply pins, and obstructions
``dlsync.v``                   final netlist, for flat timing and gate-level simulation
``dlsync_SS.spef``             extracted parasitics of the final netlist, one file per corner
``dlsync_TT.spef``
``dlsync_FF.spef``
``GRADE/dlsync_func_SS.lib``   timing model of the functional mode at SS (0.63 V, 100 C)
``GRADE/dlsync_func_TT.lib``   timing model of the functional mode at TT
``GRADE/dlsync_func_FF.lib``   timing model of the functional mode at FF
``GRADE/dlsync_shift_SS.lib``  timing model of scan shift at SS
``GRADE/dlsync_shift_TT.lib``  timing model of scan shift at TT
``GRADE/dlsync_shift_FF.lib``  timing model of scan shift at FF
``GRADE/dlsync_func.sdc``      the functional constraints as plain SDC with the grade's period written in
``GRADE/dlsync_shift.sdc``     scan shift and capture constraints as plain SDC, with ``scan_en`` timed
``GRADE/dlsync_hold.rst``      hold buffers by the ends they serve, and hold WNS of each mode and corner
============================== ==================================================================================

``GRADE`` is ``1125`` or ``1062``. Read the folder of the grade that your
modem's PLL gives. The shift files are the same in both folders, because the
tester's clocks do not change with the grade.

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
shift with the kit's views and ``scan_en`` held at 1.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a new layout from the RTL, in the outline of release 1.1 and
with its supply straps, macro places and layers, so every figure of the views
is new. The release is built by run ``signoff-11`` (commit ``31113fa``), which
replaces its first cut (run ``signoff-9``). Release 2.1 replaces it in turn
(see Release 2.1), and its figures stay on this page only where they help to
compare. Seen from the top, the views of release 2.0 differ from those of
release 1.1 in these places:

* Each SRAM clock pin is driven through a clock gate of its own, so the SRAMs
  no longer toggle on every ``clk_core`` edge (see Power and IR drop).
* Synthesis gates the clocks of 367 register bits that load under an enable,
  with 65 clock gates that the first cut did not have. 45 of these bits are
  the crossing registers of the host port on ``clk_reg``, and the rest are on
  ``clk_core``. Registers of the host port now sit behind clock gates, which
  makes the ``clk_reg`` tree deeper. The ``reg_*`` inputs therefore need more
  hold at the pin, and ``clk_reg`` reaches ``reg_ack`` and ``reg_rdata``
  later (first table below, at SS). The figures at TT and FF moved the same
  way.
* The scan insertion now ends each chain with an AND gate with ``scan_mode``,
  as the ECO of release 1.1 did. In the functional mode ``scan_out`` is
  constant 0, the functional models have no arc to it, and the functional
  constraints do not bound it. In the shift models the late arc from the
  clock to ``scan_out`` is 42.4 to 87.1 ps later than that of 1.1, and the
  early arc 25.5 to 77.2 ps later (second table below).
* Several signal pins stand at other positions along their edges, and some
  have also moved since the first cut (see Outline and pins).

================================================ ================= ================== ================== ==================
``clk_reg`` at SS (ps)                           2.0, first cut    2.0                2.1                2.2
                                                 (``signoff-9``)   (``signoff-11``)   (``signoff-13``)   (``signoff-17``)
================================================ ================= ================== ================== ==================
insertion                                        110.3 to 117.2    206.6 to 218.1     158.2 to 169.1     205.8 to 217.8
``reg_*`` inputs, setup and hold                 36.1, 62.1        -47.4, 151.7       -11.6, 119.2       -26.6, 159.1
clock to ``reg_ack``, ``reg_rdata``, late, early 436.0, 316.9      644.9, 413.2       584.9, 356.9       681.5, 429.7
================================================ ================= ================== ================== ==================

============================================ ============ ============ ============
Clock to ``scan_out``, late and early (ps)   SS           TT           FF
============================================ ============ ============ ============
release 1.0 (run ``views-2``)                725.3, 377.6 500.1, 266.1 372.9, 203.5
release 1.1 (run ``eco-3``)                  746.9, 401.5 515.5, 283.2 385.8, 216.3
release 2.0, first cut (run ``signoff-9``)   747.0, 425.6 518.2, 292.9 386.3, 217.0
release 2.0 (run ``signoff-11``)             834.0, 478.7 572.7, 328.5 428.2, 241.8
release 2.1 (run ``signoff-13``)             773.0, 451.1 537.7, 317.5 407.8, 239.7
release 2.2 (run ``signoff-17``)             706.3, 454.7 494.0, 322.7 374.9, 246.4
============================================ ============ ============ ============

The ECO stage of release 1.1 and its ``make eco-views`` start from the 1.0
database, so they are not part of releases 2.0 and 2.1. Build the views of
1.1 from commit ``c8cc43f`` if you need them.

Release 2.1
~~~~~~~~~~~

Release 2.1 is the RTL of release 2.0 in a new layout whose every signal pin
stands exactly where it stands in releases 1.0 and 1.1, on the same edge and
layer, at the same place and with the same shape. A top that was laid out and
routed to the pins of 1.0 or 1.1 therefore takes release 2.1 without being
routed again. Release 2.1's ``dlsync.lef`` replaces that of release 2.0. The
outline, supply pins, SRAM places, modes and port budgets are those of 2.0, and
``ID`` stays 0x444C_5303. The RTL has one internal change, with no port
change: each energy SRAM bank takes the shared write data through a gate of
its own registered ``ce`` and ``we``, so its data pins stay at 0 except in the
cycle of a write to that bank.

Release 2.1 is built by run ``signoff-13``, which rebuilds from the committed
sources the layout of run ``route-17``, signed off and recorded in run
``signoff-12``. The tables on this page are those of run ``signoff-13`` unless
they name another run. The PIN sections of its abstract equal those of release
1.1, and sign-off's frozen check holds the pins (see Outline and pins). Seen
from the top, the views differ from those of release 2.0 in these places:

* 178 of the 346 pins stand elsewhere: the ``dfe_*`` and ``tim_*`` groups,
  ``clk_core``, ``clk_half``, ``scan_mode``, 5 of the ``scan_in`` and 14 of the
  ``scan_out`` pins. A top routed to release 2.0 must be routed again.
* The ``clk_reg`` insertion at SS is 48 to 49 ps shorter than in release 2.0,
  though still longer than in its first cut. The ``reg_*`` inputs need 32.5 ps
  less hold at the pin, and ``clk_reg`` reaches ``reg_ack`` and ``reg_rdata``
  60.0 ps earlier on the late arc and 56.3 ps earlier on the early one (first
  table above, at SS). The figures at TT and FF moved the same way (see Port
  timing).
* In the shift models the late arc from the clock to ``scan_out`` is 20.4 to
  61.0 ps earlier than in release 2.0, and the early arc 2.1 to 27.6 ps
  earlier. Both stay later than in release 1.1, by 22.0 to 26.1 ps and by 23.4
  to 49.6 ps (second table above).
* The delivered constraints take another register as the reference pin of
  every clock, and the ``clk_core`` and ``clk_half`` reference pins are 21.7 ps
  apart at SS instead of 10.9 ps (see Constraints and Clocks).
* The ``scan_en`` arcs of the shift models moved the most. At SS its setup at
  ``clk_core`` grew from 785.6 to 1,063.9 ps, and its hold at ``clk_half``
  fell from 34.7 to -265.2 ps (see Scan shift models).
* Timed against the budgets with an ideal driver, ``scan_in[2]`` must be held
  for 6 ps after the mean ``clk_core`` arrival in scan shift, where release
  2.0 needed 1 ps (see Hold in the model sessions).

Release 2.2
~~~~~~~~~~~

Release 2.2 is the RTL of release 2.1 in a new layout with 17 spare clusters
in its base layers (see Spare cells). Every signal pin stands where it stands
in releases 1.0 to 2.1, and the PIN sections of ``dlsync.lef`` equal those of
release 2.1, so a top routed to 2.1 takes 2.2 without being routed again.
The outline, supply pins, SRAM places, modes, port budgets and ``ID``
(0x444C_5303) are those of release 2.1. Release 2.2 is built by run
``signoff-17``, which rebuilds byte for byte the layout of run ``route-18``,
recorded in run ``signoff-15``. Seen from the top, its views differ from those
of release 2.1 in these places:

* The ``clk_core`` and ``clk_half`` trees now lie within 12.5 ps of each other
  at every corner (2.9, 0.0 and 0.1 ps at SS, TT and FF), where release 2.1
  had 21.2 ps at SS. The reference pins of the delivered constraints are
  2.6 ps apart at SS in functional mode.
* The ``clk_reg`` insertion at SS is about 48 ps longer than in release 2.1,
  close to release 2.0's. Why the tree builder made it longer was not
  traced. The ``reg_*`` inputs need 39.9 ps more hold at the pin,
  and ``clk_reg`` reaches ``reg_ack`` and ``reg_rdata`` 96.6 ps later on the
  late arc and 72.8 ps later on the early one (first table above, at SS).
* In the shift models the late arc from the clock to ``scan_out`` is 32.9 to
  66.7 ps earlier than in release 2.1, and the early arc 3.6 to 6.7 ps later
  (second table above).
* Each scan chain holds 574 or 575 elements, the spare flops included.

Release 2.3
~~~~~~~~~~~

The patches, change scripts and targets that this section names (``eco/``,
``make eco-paths``, ``make gds-layers``) build release 2.3 and stay at its
commit ``12213ab``. Release 3.0 carries the change in its RTL.

Release 2.3 adds the sticky flag ``UNLOCK`` in bit 11 of ``STATUS`` and reads
``ID`` 0x444C_5304 (:doc:`interface`, Register map). It is made in the metal
and via layers of release 2.2's routed database alone. Cells, places and fill,
pins, outline, supply pins, SRAM places, modes, port budgets and the 16 scan
chains are those of release 2.2, so a top that takes 2.2 takes 2.3 without
being routed again. Release 2.3 is built by run ``signoff-19`` (``make
signoff`` on a clean checkout of commit ``12213ab``) and
judged at the release bars in run ``release-8``. The change was first made and
checked in run ``eco-4``, on a clean rebuild of release 2.2's routed database
whose routed DEF and netlist match release 2.2's checksums. Seen from the top,
release 2.3 differs from release 2.2 in these places:

* ``STATUS[11]`` is set at the strobe of a track evaluation that loses the
  lock and cleared by a ``STATUS`` write with bit 11 set. It reads 0 in
  earlier releases. ``ID`` reads 0x444C_5304, so software that checks it must
  accept the new value. No port, pin or mode changes.
* ``make signoff`` writes the views from the changed database. They have the
  ports and pins of release 2.2, and the PIN sections of ``dlsync.lef`` are
  compared with those of release 2.2's abstract by ``make lef-pins``
  (all 346 PIN sections equal, the LEF is byte-equal to release 2.2's, run ``signoff-19``). The arcs of the
  timing models are timed again on the new wires with sign-off's extraction.
  No rerouted net is a clock net, but the inverted output of the
  ``tim_strobe`` register (``_08805_``), which drives ``tim_strobe`` through
  an inverter and the output buffer, gained a load of the change and 34.1 um
  of wire, so the arc from ``clk_core`` to ``tim_strobe`` can move. In run ``signoff-19`` the clock-to-output arc of ``tim_strobe`` is 19.9 to 25.7 ps later at SS, 13.4 to 16.1 ps at TT and about 10 ps at FF (one entry of the FF table 73.9 ps) than in release 2.2, and that of ``tim_lock`` up to 4.0 ps later. Every other arc of the functional models moves by 2.7 ps or less.
* The GDS differs from release 2.2's in metal and via layers alone, and only
  their masks need to be made again. ``make gds-layers`` compares the two
  layouts layer by layer and fails if any other layer differs (see Spare
  cells). Only M2 to M7 and V1 to V6 differ (``make gds-layers``, run ``signoff-19``); M1, V0 and every base layer are unchanged.
* The constraints of both modes take the outputs of the 16 unused spare gates
  as unknown, and no longer that of ``spare_02``, whose flops are now clocked
  in both modes (see Spare cells).

The change takes 15 spare cells of two clusters into use:

============================================================== ============ ==================================================================================================
Use                                                            Cluster      Spares
============================================================== ============ ==================================================================================================
``locked_prev``, D on ``locked`` (net ``net409``)              ``spare_02`` ``spare_02_flop_0``
``unlock_flag``                                                ``spare_02`` ``spare_02_flop_1``
clock of both flops, enable tied high                          ``spare_02`` ``spare_02_gate``
the one on the gate's enable, input left on the tie-low net    ``spare_02`` ``spare_02_inv_3``
the flag's next state, with the ``STATUS`` clear and the reset ``spare_02`` ``spare_02_nor2_0``, ``spare_02_inv_0`` to ``_inv_2``, ``spare_02_nand2_0``, ``spare_02_aoi22_0``, ``spare_02_nor2_1``
a one for the read data and ``ID``, input left on the tie-low  ``spare_01`` ``spare_01_inv_1``
``STATUS[11]`` into the read data register ``cross_rdata[11]`` ``spare_01`` ``spare_01_aoi22_0``, ``spare_01_inv_0``
the address-0 term of ``ID`` bit 2                             ``spare_01`` ``spare_01_nand2_0``
============================================================== ============ ==================================================================================================

``spare_01`` is the register block's cluster, but it is clocked by
``clk_reg``, so the two ``clk_core`` flops come from ``spare_02``, about 31 um
away. ``ID`` bits 0 and 1 lose the address-0 term: the E inputs of their AND5
cells move from that term to ``spare_01``'s one. Bit 2 gains the term through
``spare_01_nand2_0``, and the inverter that drove that input before
(``_41542_``) keeps its place with its output open. The ones come from spare
inverters whose input stays on the cluster's tie-low net, and not from the
clusters' TIEHI cells (see Spare cells).

393 spare cells stay unused: all of 15 clusters (``spare_00`` and ``spare_03``
to ``spare_16``), 20 cells of ``spare_01`` with both its flops and its gate,
and 13 of ``spare_02``. So 16 clusters keep their two flops and gate for a
later change. ``spare_01_tiehi`` and ``spare_02_tiehi`` stay unconnected, like
every other TIEHI cell. ``eco/spares_in_use.txt`` lists the 15 spares in use,
and the routed spare report of the own checks holds only the others to the
tied state (``spare_report: PASS 408 spares in 17 clusters``, run ``signoff-19``).

The router routed again only the 25 nets that gained or lost a pin, with
every other wire held as fixed wiring while it worked, and left 0 violations.
No cell was added, removed, moved or resized (run ``eco-4``). Five of the
rerouted nets link the change to the design's registers or join the two
clusters. Each length is that of the whole net after the change:

=============== ====================================================== ==========
Net             Carries                                                Wire (um)
=============== ====================================================== ==========
``net4055``     the core reset, now also to the flag's next state      127.4
``net409``      ``locked``, now also to ``spare_02``                   41.9
``_38376_``     the ``STATUS`` write strobe, now also to ``spare_02``  38.7
``unlock_flag`` the flag, from ``spare_02`` to ``spare_01``            38.4
``_08805_``     the inverted output of the ``tim_strobe`` register     34.1
=============== ====================================================== ==========

The lengths are those of run ``eco-4``. Run ``signoff-19`` rebuilt the same 25 nets, with 0 router violations, and a routed DEF equal to run ``eco-4``'s byte for byte.

Release 3.0
~~~~~~~~~~~

Release 3.0 is a new layout of release 2.3's function that closes with
``clk_core`` at 1,125 MHz. It drops into release 2.3's place: every signal pin
stands where it stands in releases 1.1 to 2.3, the outline and supply pins
are the same, and the 346 PIN sections of ``dlsync.lef`` equal release 2.3's
(``make lef-pins`` against ``flow/lef_pins_release_2.3.txt``, run
``signoff-23``), so a top routed to release 2.3 takes 3.0 without being routed
again. The same macro serves both grades. For the top this changes:

* Clocks. ``clk_core`` may run at 1,125 MHz, with ``clk_half`` at 562.5 MHz,
  still ``clk_core`` / 2 and rising with it. ``clk_dfe`` and ``clk_reg`` keep
  their rates, and the port budgets are those of release 2.3 at both grades.
* ``ID`` reads 0x444C_5305, by which the host tells this macro from release
  2.3 (0x444C_5304). ``STATUS[11]`` ``UNLOCK`` behaves as in release 2.3.
* Views. Read the timing models, plain constraints and hold report of your
  grade (``build/views/1125/`` or ``build/views/1062/``). The timing models of
  the two grades have the same arcs, since the layout is the same, and differ
  only in the constraints they were written from. The minimum period of
  ``clk_core`` in the SS model is 866.7 ps (estimate).
* Spares. Nine clusters stand in the base layers, one of them (cluster 07) on
  ``clk_core`` in the register core (see Spare cells).

The arcs at SS against release 2.3 (``figures.txt`` of ``make views``, runs
``signoff-23`` and ``signoff-19``), in ps:

========================================= ======================== =======================
Arc at SS                                 Release 3.0, both grades Release 2.3
========================================= ======================== =======================
``clk_core`` to ``tim_*``                 547.0 late, 470.1 early  552.1 late, 467.0 early
``clk_half`` to ``fft_*``                 566.9 late, 444.4 early  535.4 late, 456.8 early
``clk_reg`` to ``reg_ack``, ``reg_rdata`` 525.1 late, 373.9 early  681.5 late, 429.7 early
``dfe_*`` setup, hold                     270.6, 65.9              261.6, 118.6
``reg_*`` inputs setup, hold              -22.2, 84.0              -26.6, 159.1
``clk_core`` to ``scan_out`` (shift)      683.7 late, 462.0 early  706.4 late, 454.8 early
``clk_core`` insertion                    234.7 to 303.5           240.8 to 314.5
``clk_reg`` insertion                     135.6 to 143.7           205.8 to 217.8
========================================= ======================== =======================

The ``clk_reg`` tree is about 70 ps shorter than release 2.3's (review item
R12), so the register port's arcs are 156 ps earlier late and 56 ps earlier
early, and its inputs need 75 ps less hold. The ``fft_*`` late arc is 31.5 ps
later, within the east port's budget at both grades. Time the top again with
the new models at either grade.

Release 3.1
~~~~~~~~~~~

Release 3.1 is a new layout that drops into release 3.0's place at both
grades: every signal pin, the outline and the supply pins are release 3.0's,
and the 346 PIN sections of ``dlsync.lef`` equal release 2.3's (``make
lef-pins``, run ``signoff-28``), so a top routed to release 3.0 takes 3.1
without being routed again. For the top this changes:

* Register port. ``reg_ack`` falls while either side of the register
  handshake is in reset, and a request still high when the reset ends is
  carried out and acknowledged again (:doc:`interface`, Register port). A
  host that holds ``reg_req`` across a core reset sees a second acknowledge
  after it, and a write that the reset cleared is written again.
* ``ID`` reads 0x444C_5306.
* Spares. 27 clusters stand in the base layers, every design cell within
  26.12 um of one (see Spare cells).
* Views. The timing models are new, as below, and the top is timed again with
  them at either grade. The minimum period of ``clk_core`` in the SS model is
  857.4 ps (estimate).

The arcs at SS against release 3.0 (``figures.txt`` of ``make views``, runs
``signoff-28`` and ``signoff-23``), in ps:

========================================= ======================== ========================
Arc at SS                                 Release 3.1, both grades Release 3.0, both grades
========================================= ======================== ========================
``clk_core`` to ``tim_*``                 559.9 late, 461.5 early  547.0 late, 470.1 early
``clk_half`` to ``fft_*``                 504.8 late, 437.4 early  566.9 late, 444.4 early
``clk_reg`` to ``reg_ack``, ``reg_rdata`` 478.1 late, 338.2 early  525.1 late, 373.9 early
``dfe_*`` setup, hold                     288.1, 146.6             270.6, 65.9
``reg_*`` inputs setup, hold              7.1, 119.1               -22.2, 84.0
``clk_core`` to ``scan_out`` (shift)      625.3 late, 435.7 early  683.7 late, 462.0 early
``clk_core`` insertion                    230.4 to 306.6           234.7 to 303.5
``clk_reg`` insertion                     142.6 to 149.7           135.6 to 143.7
========================================= ======================== ========================

The ``dfe_*`` inputs need 80.7 ps more hold at the pins than in release 3.0,
and the ``reg_*`` inputs 35.1 ps more, since the inputs' first flops and their
hold buffers are placed anew. Both stay within the port budgets, which
sign-off times at both grades. The models are written one corner a session,
from constraints without the driving cells, so the FF model's arcs are the
fast corner's (``clk_core`` to ``tim_*`` 294.1 ps late at FF).

Release 3.2
~~~~~~~~~~~

Release 3.2 is a new layout that drops into release 3.1's place at both
grades: every signal pin, the outline and the supply pins are release 3.1's,
and the 346 PIN sections of ``dlsync.lef`` equal release 2.3's (``make
lef-pins``, run ``signoff-34``), so a top routed to release 3.1 takes 3.2
without being routed again. For the top this changes:

* Register port. ``reg_ack`` rises only for a request that has stayed high
  since its access started, and never while ``reg_req`` is low, also after a
  reset of either side (:doc:`interface`, Register port). A host that lowers
  ``reg_req`` after a reset and before the repeated access is acknowledged
  gets no acknowledge for it, and its next access gets its own. A host that
  keeps ``reg_req`` high until ``reg_ack`` rises sees the same cycles as with
  release 3.1.
* ``reg_req`` now reaches the ``reg_ack`` and ``reg_rdata`` flops through
  logic as well as through its input register. The input budget is
  unchanged.
* ``ID`` reads 0x444C_5307.
* Spares. 29 clusters stand in the base layers, every design cell within
  21.78 um of one (see Spare cells).
* Views. The timing models are new, as below, and the top is timed again with
  them at either grade. The minimum period of ``clk_core`` in the SS model is
  858.5 ps (estimate).

The arcs at SS against release 3.1 (``figures.txt`` of ``make views``, runs
``signoff-34`` and ``signoff-28``), in ps:

========================================= ======================== ========================
Arc at SS                                 Release 3.2, both grades Release 3.1, both grades
========================================= ======================== ========================
``clk_core`` to ``tim_*``                 542.2 late, 437.6 early  559.9 late, 461.5 early
``clk_half`` to ``fft_*``                 520.7 late, 447.3 early  504.8 late, 437.4 early
``clk_reg`` to ``reg_ack``, ``reg_rdata`` 632.1 late, 404.0 early  478.1 late, 338.2 early
``dfe_*`` setup, hold                     262.4, 165.8             288.1, 146.6
``reg_*`` inputs setup, hold              350.7, 127.8             7.1, 119.1
``clk_core`` to ``scan_out`` (shift)      863.8 late, 459.4 early  625.3 late, 435.7 early
``clk_core`` insertion                    231.7 to 304.2           230.4 to 306.6
``clk_reg`` insertion                     175.3 to 189.0           142.6 to 149.7
========================================= ======================== ========================

The register port's inputs need 343.6 ps more setup at the pins than in
release 3.1, because ``reg_req`` now reaches the ``reg_ack`` and ``reg_rdata``
flops through logic, and its outputs come 154.0 ps later, with the
``clk_reg`` tree one buffer deeper and 39.3 ps later at its latest pin (the
rest was not traced). Both stay well within
the port budgets of 1,600 ps in the 4,000 ps period, which sign-off times at
both grades. The ``scan_out`` arc in shift mode is 238.5 ps later, within the
4 ns shift budget. The ``dfe_*`` inputs need 19.2 ps more hold.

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
as ``-reference_pin``. Sign-off reads the block's constraints one corner a
session, so at a given corner it can take another register near the same mean.

Both delivered files are plain SDC, with no variable, procedure or Tcl ``if``.
``make views`` leaves out the ``source`` line and the procedure calls, writes
the value of each variable where it is used (the SRAM cells, the register
ports and the ends of each crossing), and adds ``set_propagated_clock
[all_clocks]`` at the end. The functional constraints bound the scan inputs
and the lockup latches only where the netlist has them. ``make views`` decides
each such condition on the routed block, where both hold, and keeps the
commands without the ``if`` and the comment above it. Every other line,
comments included, is copied as it stands, except for ``scan_en`` in shift
mode (see Scan shift models).

The reference pins are the same in both modes:

============ ==================================================== ======= ======= =======
Clock        Reference pin                                        SS (ps) TT (ps) FF (ps)
============ ==================================================== ======= ======= =======
``clk_core`` ``correlator.window[3][27][2]$_DFF_P_/CLK``          302.5   222.5   176.9
``clk_half`` ``half_reset.stage2$_DFF_P_/CLK``                    324.2   241.7   193.0
``clk_dfe``  ``input_stage.gen_entry[1].slot$_DFF_P_/CLK``        234.9   173.2   137.9
``clk_reg``  ``registers.port.reg_rdata[3]$_SDFFE_PP0P_/CLK``     173.5   129.0   103.7
============ ==================================================== ======= ======= =======

The times are each pin's clock arrival, midway between early and late, from
``make views`` on the layout of run ``signoff-13``, with sign-off's extraction.
Each clock has another reference pin than in release 2.0, so the
``-reference_pin`` of every budget command differs from that of 2.0's files.

``make views`` then reads each delivered file in a plain ``sta`` session, with
nothing loaded but the kit's TT Liberty and ``dlsync.v``. The read-back counts
every warning and error that the reader gives, every procedure, namespace or
variable that the file defines, each Tcl command among its lines (``if``,
``set``, ``proc``, ``foreach`` and the like), each mention of the sign-off
procedures, each missing clock and each test input that is not set as its mode
requires. The functional file must hold ``scan_en`` and ``scan_mode`` at 0. The
shift file must hold ``scan_mode`` at 1 and time ``scan_en`` for setup and hold
against each of the four clocks. The read-back fails unless every count is
zero. In run ``signoff-13`` both files read with no warning and no error, and
the shift file timed ``scan_en`` against ``clk_core``, ``clk_dfe``,
``clk_half`` and ``clk_reg``. ``make views-sdc-faults`` shows that the
read-back can fail. It plants nine faults in copies of the delivered files and
passes only where the read-back fails on each with the expected message. The
table is that of release 1.0 (run ``views-2``), because the faults have not
been planted in the files of releases 2.0 and 2.1:

=============================================== ======================================================
Fault planted in a copy                         Read-back in run ``views-2``
=============================================== ======================================================
``rst_core_n`` misspelt as ``rst_cor_n``        warning 366, port ``rst_cor_n`` not found
a synchronizer's cell pattern misspelt          warning 349, instance pattern not found
the ``source`` of the sign-off procedures       the file defines ``at_mean_arrival`` and two more
one ``at_mean_arrival`` call                    error, invalid command name, and the read stops
``set_load`` inside a Tcl ``if``                the file holds the Tcl command ``if``
``set_load`` given a variable (``load``)        the file sets the variable ``load``
``scan_en`` held at 1 in the functional file    ``scan_en`` is held at 1, not at 0
``scan_en`` held at 1 in the shift file         ``scan_en`` is held at 1, not timed
the ``clk_dfe`` budget of ``scan_en`` left out  no setup and hold path from ``scan_en`` to ``clk_dfe``
=============================================== ======================================================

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

=================================== ======= ========== ==================
Ends served                         Buffers Area (um2) Share of cell area
=================================== ======= ========== ==================
``clk_core`` to ``clk_half``        143     12.06      0.18%
scan inputs (``SI``)                153     11.67      0.17%
``clk_reg`` to ``clk_reg``          84      7.35       0.11%
SRAM input pins (estimate)          63      5.51       0.08%
``clk_core`` to ``clk_core``        32      2.39       0.04%
untimed ends                        3       0.28       0.00%
output ports, untimed               2       0.15       0.00%
all hold buffers                    478     39.40      0.58%
=================================== ======= ========== ==================

The standard cells cover 6,762.79 um2. Release 2.0 had 419 hold buffers,
0.52% of its cell area (run ``signoff-11``).
Five buffers serve ends that have no timed hold path in the functional mode, in
which the table is timed. The three untimed ends are the ``D`` pins of
``core_reset.stage1``, ``half_reset.stage1`` and ``reg_reset.stage1``, whose
only hold paths start at the reset pins, and the functional constraints do not
time hold from those pins. The other two buffers stand in a row before
``scan_out[13]``, which is constant 0 in the functional mode. The shift
constraints time both kinds of path. The ends were read from the nets of the
routed DEF.

The hold WNS is an estimate, because the set of paths includes those into the
SRAMs:

============= ==== ==== ===
Hold WNS (ps) SS   TT   FF
============= ==== ==== ===
``func``      31.1 18.3 9.0
``shift``     31.1 16.1 8.3
============= ==== ==== ===

In the functional mode at every corner, and in scan shift at SS, the worst path
runs within ``clk_core`` from ``resampler.history[0][9]`` into the scan input
of ``resampler.history[1][37]``. In scan shift at TT and FF it runs from
``rst_reg_n``, driven as the constraints drive it, into ``reg_reset.stage1``
on ``clk_reg``. Both tables come from ``make views`` on the layout of run
``signoff-13``. Sign-off's own hold figures of the same layout agree to within
0.1 ps (run ``signoff-12``).

Hold in the model sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model session prints the block's hold WNS twice. It first times the
block as the model sees it, with the inputs undriven, and names the worst hold
paths from the inputs. After writing the model it drives the inputs again as
the constraints do, with ``BUFx2_ASAP7_75t_R``. In run ``signoff-13`` the
sessions printed:

====== ====================== ==================== ======================= =====================
Corner ``func`` undriven (ps) ``func`` driven (ps) ``shift`` undriven (ps) ``shift`` driven (ps)
====== ====================== ==================== ======================= =====================
SS     25.2                   31.1                 2.7                     31.1
TT     11.5                   18.3                 -1.9                    16.2
FF     7.2                    9.0                  -5.1                    8.9
====== ====================== ==================== ======================= =====================

In the functional mode, and in scan shift at SS, the driven figure is
sign-off's slack to within 0.1 ps (run ``signoff-12``). In scan shift at TT and
FF the worst driven path runs from ``rst_reg_n`` into ``reg_reset.stage1``, and
sign-off gives 16.1 and 8.3 ps where the sessions give 16.2 and 8.9 ps.
Sign-off, reading the block's constraints one corner a session, counts the
budget of ``rst_reg_n`` there from another ``clk_reg`` register
(``registers.port.reg_rdata[9]`` at TT and ``registers.port.cross_req`` at FF)
than the delivered constraints do (see Constraints), which accounts for at
least part of the difference. The rest was not traced.

In the functional mode the worst undriven path at every corner runs from
``reg_addr[9]`` to ``registers.port.in_addr[9]`` on ``clk_reg``. It has less
slack than the worst path inside the block (see Hold report), but more than 0.
The worst path from the ``dfe_*`` inputs has 74.2, 49.4 and 31.8 ps at SS, TT
and FF, from ``dfe_data[97]`` into ``input_stage``.

In scan shift the worst undriven path at every corner runs from ``scan_in[2]``
through its input buffer (``input301``, a ``BUFx2_ASAP7_75t_R``) to the scan
input of ``control.product_high[46]`` on ``clk_core``. The budget of
``scan_in`` lets the input change at the mean ``clk_core`` arrival (a minimum
input delay of 0), and an undriven port adds no delay on the way in. The
capturing register is clocked later than the reference pin, and the path loses
by the sum of that skew, the register's hold time and the 10 ps hold
uncertainty. The shift session logs of ``signoff-13`` report each corner's
worst path in full:

======================================= ===== ===== =====
Term of the worst undriven path (ps)    SS    TT    FF
======================================= ===== ===== =====
pin to ``SI``, early                    56.8  42.2  33.8
capture clock after the reference pin   39.7  30.7  25.1
hold time of the ``SDFHx1``             4.4   3.4   3.8
hold uncertainty                        10.0  10.0  10.0
slack                                   2.7   -1.9  -5.1
======================================= ===== ===== =====

Each session lists the three worst ``clk_core`` ends that the inputs reach.
After ``scan_in[2]``, the least slack is that of ``scan_in[11]`` into
``resampler.history[0][59]``, with 10.6, 6.1 and 2.2 ps at SS, TT and FF. The
path from ``rst_half_n`` to ``half_reset.stage1`` keeps 6.5, 1.9 and 1.6 ps
(9.4, 6.2 and 5.1 ps in release 2.0, run ``signoff-11``).

The timing models are correct as they are, because each hold arc at an input
counts from its clock pin and your timer adds your own driver's delay to the
data. Only a top that times the block against the budgets, with the delivered
constraints and an ideal driver, sees the figures above. Such a top must keep
``scan_in[2]`` stable in scan shift for longer than the budget's 0 ps after
the mean arrival of ``clk_core`` at the block (the reference pin):

============== ======= ================================ =============
Pin            Modes   Undriven hold slack SS, TT, FF   Hold to give
============== ======= ================================ =============
``scan_in[2]`` shift   2.7, -1.9, -5.1 ps               6 ps
============== ======= ================================ =============

The driving cell of the constraints gives that and more, as the driven
columns of the first table show. In release 1.0 (run ``views-2``) the pins
short of hold were ``reg_wdata[11]`` in both modes and ``rst_reg_n`` in shift,
in the first cut of release 2.0 ``rst_half_n`` in shift, and in release 2.0
``scan_in[2]`` in shift, by 0.3 ps at FF (run ``signoff-11``). ``scan_en``
has a budget of its own (see Scan shift models).

Scan shift models
~~~~~~~~~~~~~~~~~

The shift models time scan shift and capture through the block as
``dlsync_shift.sdc`` sets it: every clock pin at 100 MHz from one source,
``scan_mode`` held at 1, so that each reset acts on its registers through the
bypass of its synchronizer, and ``scan_en`` timed as an input. Each model
therefore holds both the shift paths (``scan_en`` high) and the capture paths
(``scan_en`` low), and setup and hold arcs from ``scan_en`` to every clock pin,
so you can time the switch between shift and capture at the top. Hold
``scan_mode`` at 1 by case analysis at the top too, and leave ``scan_en``
free. The block itself was closed and signed off with ``scan_en`` held at 1.
Apart from the variables that it spells out, ``dlsync_shift.sdc`` differs from
the block's own shift constraints only in the lines on ``scan_en`` and in the
comment on the asynchronous crossings, whose hold is not timed in a capture
cycle.

``scan_en`` drives the ``SE`` pin of every scan flip-flop and clock gate, which
gives it the largest fanout of the block's inputs. It has an input delay
against each clock, counted from that clock's reference pin like the other
budgets:

* ``-max 7000``: the chip may take 7 ns of the 10 ns cycle to bring
  ``scan_en`` to the pin, and the block keeps 3 ns. In run ``signoff-13`` the
  undriven setup slack is 1,539.5, 1,970.8 and 2,211.6 ps at SS, TT and FF,
  each time at the ``SE`` pin of the scan flip-flop
  ``input_stage.gen_entry[5].data[2]`` on ``clk_dfe``. The block so uses about
  1,460 ps of its 3 ns at SS (1,117 ps in release 2.0, at a clock gate). The
  sessions do not report this path in full, so how much of it the ``scan_en``
  tree takes was not read for this build.
* ``-min 100``: the chip must keep ``scan_en`` stable for 100 ps after the
  mean arrival of each clock. In run ``signoff-13`` the ``SE`` pin of
  ``correlator.window[0][75][0]`` on ``clk_core`` has the least hold slack,
  123.5, 106.8 and 96.2 ps at SS, TT and FF with the pin undriven, so it needs
  none of the 100 ps at SS and TT and 3.8 ps of it at FF (0.8 ps in release
  2.0). The sessions do not report this path in full.

Each budget counts from the mean arrival of its own clock, and the top
balances those arrivals, so the file times ``scan_en`` against each clock on
that clock's registers only (``set_false_path`` between the others). The
timing models do not depend on the budgets, since the model writer times
every input from its pin.

The table gives the figures as for the functional models under Port timing,
with every clock at one period. Each scan output has its arcs from the clock
of the last register of its chain, and the figure is the worst of all 16
outputs. A reset's figure is the worst over the registers that it reaches,
which for ``rst_half_n`` include ``clk_core`` registers. ``scan_en`` has its
figure at each clock.

============================================= ============== ============= ============
Figure (ps)                                   SS             TT            FF
============================================= ============== ============= ============
clock to ``scan_out``, late and early         773.0, 451.1   537.7, 317.5  407.8, 239.7
``scan_in`` setup and hold at ``clk_core``    -22.6, 249.8   -38.0, 187.3  -46.0, 152.2
``rst_core_n`` setup and hold at ``clk_core`` 405.4, 205.0   263.2, 158.5  188.1, 131.0
``rst_half_n`` setup and hold                 154.5, 236.9   96.0, 174.6   62.7, 139.2
``rst_dfe_n`` setup and hold at ``clk_dfe``   317.0, 139.5   203.7, 105.2  142.8, 88.3
``rst_reg_n`` setup and hold at ``clk_reg``   590.6, 114.8   383.5, 92.4   266.8, 76.6
``scan_en`` setup and hold at ``clk_core``    1,063.9, 228.9 699.6, 178.5  498.5, 150.9
``scan_en`` setup and hold at ``clk_half``    830.0, -265.2  541.5, -156.9 379.0, -97.4
``scan_en`` setup and hold at ``clk_dfe``     1,122.9, -45.6 744.6, -12.8  534.6, 5.7
``scan_en`` setup and hold at ``clk_reg``     694.0, 84.0    462.1, 68.8   326.7, 59.8
============================================= ============== ============= ============

The figures come from ``make views`` on the layout of run ``signoff-13``, with
sign-off's extraction. The hold of ``scan_en`` is negative at ``clk_half`` at
every corner and at ``clk_dfe`` at SS and TT, where release 2.0 had 16.0 to
43.7 ps (run ``signoff-11``). Why these arcs moved was not traced. The clock
insertion is the same as in the functional models. ``make views`` checks the
shift models as it checks the functional ones: their pins against the
abstract, a timed path at every corner for each group of ports above, and scan
output delays and minimum periods that fall from SS to FF. It also reads each shift model's text and fails unless
``scan_en`` has a setup and a hold arc to each of the four clocks.

Outline and pins
----------------

The outline is 218.700 x 157.410 um. Signal pins are on M4 on the west and east
edges and on M5 on the north edge, with nothing on the south edge, where the
SRAM row stands. The edges follow the floorplan of :doc:`specification`, and
the positions below are along the edge from the south-west corner.

===== ===== ================================================================= ==============
Edge  Layer Pins                                                              Position (um)
===== ===== ================================================================= ==============
west  M4    ``rst_dfe_n``, ``clk_dfe``                                        100.0 to 100.1
west  M4    ``dfe_valid``, ``dfe_slot``, ``dfe_data[127:0]``                  127.8 to 140.2
east  M4    ``fft_valid``, ``fft_sym``, ``fft_ant``, ``fft_data[63:0]``       90.3 to 96.6
north M5    ``rst_reg_n``, ``reg_*``, ``clk_reg``                             23.4 to 31.1
north M5    ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode`` 66.4 to 106.1
north M5    ``rst_half_n``, ``rst_core_n``                                    106.2 to 106.3
north M5    ``clk_core``, ``clk_half``, side by side                          111.2 to 111.3
north M5    ``tim_strobe``, ``tim_lock``, ``tim_timing[23:0]``                116.0 to 118.4
===== ===== ================================================================= ==============

The positions are those of the abstract of run ``signoff-13``, and every
signal pin stands exactly where it stands in releases 1.0 and 1.1. Two checks
show it. Sign-off's frozen check compared the pins, pin order, outline and
SRAM places of the routed layout with a start written from the pin table of
release 1.1 and found 0 changes in each (run ``signoff-12``). The PIN sections
of the abstract, compared by ``scripts/lef_pins.py`` with those of release
1.1's abstract rebuilt at commit ``c8cc43f`` (run ``pins-1``), are all equal:

.. code-block:: text

   lef_pins: PASS all 346 PIN sections equal

A top routed to the pins of 1.0 or 1.1 therefore needs no new routing at the
block. Release 2.0 and its first cut (run ``signoff-9``) had several pins
elsewhere along the same edges, so a top routed to either must be routed
again:

================================================== ================ ============== ================
Pins                                               Releases 1.1 and First cut of   Release 2.0
                                                   2.1 (um)         2.0 (um)       (um)
================================================== ================ ============== ================
``dfe_valid``, ``dfe_slot``, ``dfe_data[127:0]``   127.8 to 140.2   100.2 to 112.6 100.2 to 112.6
``clk_core``, ``clk_half``                         111.2 to 111.3   107.4 to 107.5 107.4 to 107.5
``tim_strobe``, ``tim_lock``, ``tim_timing[23:0]`` 116.0 to 118.4   130.3 to 132.7 128.9 to 131.3
``scan_mode``                                      105.3            81.7           81.6
``scan_en``                                        81.7             81.6           81.7
``scan_out[15:0]``                                 66.7 to 105.2    66.6 to 105.3  66.7 to 105.3
================================================== ================ ============== ================

Between the abstracts of releases 2.0 and 2.1 (runs ``signoff-11`` and
``signoff-13``), ``scripts/lef_pins.py`` finds 178 of the 346 PIN sections
different, 5 of the ``scan_in`` pins and 14 of the ``scan_out`` pins among
them, within the ranges above.

The supply pins are on M9 alone: 22 straps of ``VDD`` and 22 of ``VSS``, each
1.6 um wide, from y = 2.151 to 155.259 um, at a pitch of 9.6 um. ``VSS`` starts
at x = 5.36 um and ``VDD`` at x = 8.56 um, as in releases 1.1 and 2.0. Your
grid must land on these straps, because the abstract blocks M9 everywhere
else.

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
12.5 ps from their pins in release 2.2 (25 ps before). In run ``signoff-17``
their reference pins, each the register nearest its clock's mean arrival, are
2.6 ps apart at SS (see Constraints), where release 2.1 had 21.7 ps. The paths between the two
domains are inside the block and are not in the timing models, so timing with
the models cannot see skew between the two pins. Deliver both clocks to their pins with the same arrival,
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
``dlsync_func_FF.lib`` of ``make views`` on the layout of run ``signoff-13``,
with sign-off's extraction.

=================================================== ================ ================ ================
Figure (ps)                                         SS               TT               FF
=================================================== ================ ================ ================
``clk_core`` to ``tim_*``, late and early           564.8, 453.1     392.4, 323.7     295.8, 250.6
``clk_half`` to ``fft_*``, late and early           574.8, 468.1     403.9, 338.6     306.6, 263.2
``clk_reg`` to ``reg_ack``, ``reg_rdata``           584.9, 356.9     396.0, 249.6     290.0, 188.5
``dfe_*`` setup and hold at ``clk_dfe``             331.5, 102.7     214.8, 82.8      149.7, 74.3
``reg_*`` inputs, setup and hold at ``clk_reg``     -11.6, 119.2     -21.2, 94.3      -24.8, 76.4
``clk_core`` insertion (estimate)                   222.8 to 296.8   162.0 to 221.3   123.1 to 178.7
``clk_half`` insertion                              312.3 to 320.3   232.8 to 239.5   185.9 to 191.9
``clk_dfe`` insertion                               195.0 to 208.9   148.2 to 158.1   120.8 to 128.8
``clk_reg`` insertion                               158.2 to 169.1   117.7 to 126.7   94.5 to 102.6
``clk_core`` minimum period (estimate)              895.7            660.6            537.6
=================================================== ================ ================ ================

On the models of release 1.0 the arcs came out the same with and without the
constraints' 5% derate, and this was not checked again on releases 2.0 and
2.1. Derate the ``dlsync`` cell at the top as you derate any other cell. These models hold
``scan_en`` and ``scan_mode`` at 0, so ``scan_out`` has no arc in them, and
the scan shift models are described under Views. The model writer drops
exceptions given with ``-through`` or ``-to``, so where such an exception is
all that bounds a port the models can be tighter than the block. The ``area``
in the models is not the outline. Take the footprint from the LEF.

Resets and scan
---------------

Each of ``rst_core_n``, ``rst_half_n``, ``rst_dfe_n`` and ``rst_reg_n`` is active
low and asynchronous at its pin, with no hold requirement there. Each enters a
two-stage synchronizer on its own clock, so its clock must run while it is low.
Hold a reset low for at least two cycles of its own clock, so that its
synchronizer is sure to take it. A shorter pulse, even of one cycle, is taken
as a whole reset or missed, never in part. You may reset one
domain alone. The block clears both sides of every crossing itself, and
:doc:`interface` states what each reset alone does.

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 574 or
575 flip-flops each in releases 2.2 and 2.3, two spare flops of each cluster
among them (572 or 573 in release 2.1). The scan report of the flow
(``build/flow/reports/asap7/dlsync/base/scan_chains.txt``) lists the order and
the domains of each chain. Where a chain passes from one domain to the next it
has a lockup latch. For shift, set ``scan_en`` and ``scan_mode`` to 1 and run
every clock pin from the tester source. ``scan_mode`` also bypasses the reset
synchronizers, so each reset pin then acts on its registers directly. In
shift, ``scan_in`` and ``scan_out`` have 4 ns budgets against the 100 MHz clock,
and ``scan_en`` has 7 ns against each clock (see Scan shift models).
In functional mode tie ``scan_en`` and ``scan_mode`` to 0. ``scan_out`` is
then 0, as in release 1.1, because the scan insertion ends each chain with an
AND gate with ``scan_mode``. The ``ID`` register reads 0x444C_5307 in release
3.2, 0x444C_5306 in release 3.1, 0x444C_5305 in release 3.0, 0x444C_5304 in release 2.3, 0x444C_5303 in
releases 2.0 to 2.2 and 0x444C_5302 in release 1.1.

Power and IR drop
-----------------

Each SRAM is clocked through a clock gate of its own, enabled by the
registered ``ce`` of its access, so its clock pin toggles only on the edges
that access it. Release 1.1 clocked every SRAM on every ``clk_core`` edge.
Over the bench's steady window (the interval of its throughput figure) the
delay banks of release 2.0 are clocked on 11.6% of the ``clk_core`` edges, the
energy banks on 0.19%, the preamble memory on 0.06% and the coefficient
memories on 0.04% (run ``steady-3``). Release 2.1 has the same gates, and over
the whole workload run its SRAMs are clocked on the same shares of the edges
as in release 2.0 (run ``signoff-12``: 5.73 to 5.75% for the delay banks,
0.09% for each energy bank, 0.13% for the preamble memory and 0.21% for each
coefficient memory).

The write-data gates of the energy banks in release 2.1 keep the data pins of
an idle bank still (see Release 2.1). Sign-off's power check charges no power
on SRAM data pins, so the figures below do not show this saving, and the
specification (Release 2.1) gives an estimate of it.

Sign-off's power check gives the power of one instance at TT on the bench's
workload. Every figure is an estimate:

=============================================== ============= ============= =============
Power of one instance (mW)                      Release 1.1   Release 2.0   Release 2.1
=============================================== ============= ============= =============
whole workload run                              78.54         47.47         47.59
of it SRAMs, assumed for the drop analysis      35.0          35.0          35.0
of it SRAMs, Liberty power                      33.05         2.15          2.14
of that, SRAM clock pins                        31.44         0.68          0.68
of it logic                                     10.50         10.32         10.445
steady window                                   84.00         53.70         53.96
=============================================== ============= ============= =============

The whole-run figures are those of runs ``signoff-7`` (release 1.1),
``signoff-11`` (release 2.0) and ``signoff-12`` (release 2.1, the recorded
sign-off of its layout). The whole run starts with the host's set-up, with the
datapath idle, so the steady-window figures of runs ``steady-1``, ``steady-3``
(the steady-window part of run ``signoff-11``) and ``steady-4`` (the
steady-window part of run ``signoff-13``) show the block with its datapath
running. There the goal
of release 2.0 and later is at most 58.8 mW, 30% below release 1.1. The logic
of release 2.1 takes 10.445 mW and meets its goal of at most 10.5 mW by
0.055 mW (10.32 mW in release 2.0, and 10.71 mW in its first cut, run
``signoff-9``, which missed the goal).

The static IR drop must stay within 3% of the supply on each rail, measured
from the modem's supply to the cells. The drops of the levels add, so the 3% is
split in two halves. The block keeps its own drop, measured by sign-off with
the supply held at its M9 pins, to at most 1.5% per rail, and your grid may
lose at most the other 1.5% (10.5 mV at 0.7 V) between the supply and the
block's pins, with both instances drawing their power. In run ``signoff-12``
the block's own drop was 0.33% at worst (0.37% in release 2.0, 0.44% in its
first cut and 0.91% in release 1.1), an estimate (see below). For the analysis,
each instance's SRAMs still draw their Liberty power at the workload plus
35 mW (4 mW for each 256x128, 2 mW for the 64x256 and 0.5 mW for each 64x21).
The power that your grid delivers to each instance falls with the figures
above, and the 35 mW stays in the analysis.

Spare cells
-----------

Release 3.2 carries 29 spare clusters in its base layers (release 3.1 carried
27, release 3.0 9, release 2.2 17), so that a later change of a few gates and flip-flops can be
made in the metal and via layers alone. One cluster stands in each unit's
region, one of them on ``clk_core`` in the register core (cluster 07), and the
others where the design's cells lay farthest from a cluster. Each cluster holds four NAND2, four NOR2, four inverters, two buffers,
two AOI22, two OAI22 and one XOR2, a TIELO and a TIEHI cell, and two
``SDFHx1`` scan flip-flops behind one ``ICGx1`` clock gate, all RVT. Every
input of a spare logic cell, both flops' D pins and the gate's enable are on
the cluster's tie-low net ``spare_NN_low``, every spare logic output is open,
and the TIEHI cell has no connection. The gate takes its clock from the
ungated tree of the cluster's domain and its test enable from ``scan_en``, so
the spare flops shift in their domain's chain and hold in functional mode.
``flow/spares.csv`` gives each spare's instance (``spare_NN_ROLE``), master,
place, unit and domain. Every standard cell lies within 26 um of a cluster
(21.78 um at most in release 3.2, run ``signoff-34``; 26.12 um with release
3.1's 27 clusters and 67.18 um with release 3.0's nine). Release 2.3 took 15
spares of release 2.2's ``spare_02`` and ``spare_01`` into use (see Release
2.3). In release 3.2 no spare is in use.

The constraints of both modes take each unused spare gate's output as
unknown, but the timer takes the tied-low enable as a constant that holds the
gate closed. Sign-off's timing of release 2.2 therefore clocks none of the 34
spare flops in functional mode at SS, TT or FF, and all 34 in shift mode,
where ``scan_en`` opens each gate through its test enable (run ``spares-3``).
The scan paths through the spare flops are timed in shift mode. An unused
spare flop drives only the next scan input, which ``scan_en`` = 0 leaves
unread, so the functional timing misses no path of the design. The layout
flow, the project's own timing checks and the timing sessions of ``make
views`` take the enables as unknown as well, and so clock the spare flops in
both modes. Once a change ties a gate's enable high, the timer clocks its
flops like any other sink. In release 2.3 sign-off's functional timing clocks
the two flops of ``spare_02`` and leaves the other 32 tied, and its shift
timing clocks all 34 (run ``eco-4``). In run ``signoff-19`` the functional timing at SS, TT and FF clocks the two flops of ``spare_02`` and gives the other 32 as tied, and the shift timing clocks all 34.

A change that takes spares into use alters only the wires and vias of the
signal layers, M1 to M7 and the vias between them, and no cell, place or
fill. To take a spare:

* Lift a logic cell's inputs off ``spare_NN_low`` and connect them and its
  output to the nets of the change. A spare whose output is used must have
  every input on a driven net.
* Take a constant one from a spare inverter whose input stays on
  ``spare_NN_low``, and not from the cluster's TIEHI cell. Sign-off's frozen
  check counts a TIEHI cell as added once it is connected, because it has no
  connection in release 2.2, although the instance rows and base layers that
  it compares are unchanged (run ``eco-4``).
* Connect a spare flop's D to its next-state logic and its ``QN`` output (the
  kit's scan flop has no ``Q``) to its loads, and leave SI, SE and the
  existing ``QN`` connection to the next scan input as they are, so the flop
  keeps its place in the chain. Then lift the cluster gate's enable off
  ``spare_NN_low`` and connect it to such a one, or to the enable that the new
  RTL implies, and take the gate out of the list of spare gate outputs that
  the constraints of both modes take as unknown. The flop keeps its clock and
  its tree, and the timer now clocks it in both modes. Both flops of a cluster
  share the gate, so the other one then loads its tied-low D on every edge.
* List the spares taken into use, one instance a line, and give the file to
  the spare report (``make spare-report-routed SPARE_IN_USE=FILE``). The
  report holds only the others to the tied state.
* For the equivalence check, take each used gate out of the ``hold`` of the
  spare entry in the release's sign-off configuration, since a held enable
  would hide the new one. The hold stands in each configuration:
  ``signoff/dlsync.toml`` holds every ``spare_*_gate/ENA`` at 1 for release
  2.2, and ``signoff/dlsync_eco.toml`` names the 16 unused gates of release
  2.3.

Route the change on the routed database of the release as an incremental
route of the touched nets, with every other wire held, and give sign-off the
new RTL's synthesized netlist as ``files.synth``. Sign-off's frozen check then
keeps ``base_layers`` (the same cells in the same places, fill included)
against the routed database of release 2.2, so any cell that the change adds,
moves or resizes fails it.

The masks are compared as well, in the GDS. ``make gds-layers`` flattens the
top cell of release 2.2's GDS and of the change's, takes the XOR of each
layer and datatype, and writes a table of the shape counts and XOR area of
every layer to ``build/eco/flow/reports/asap7/dlsync/base/gds_layers.txt``.
It passes only when every layer that differs is a metal or a via. The layers
are named by the kit's stream layer map and by the platform's KLayout
technology, which names the die area and the routed layers that the GDS
merge writes. Pin and label purposes count with their metal, and V0 counts as
a base layer, because it joins M1 to the local interconnect inside the cells.
A layer that neither map names, a top cell of another name or a file that
cannot be read fails the comparison. Set ``PYTHON_EXE`` to a Python with the
klayout module, and set ``GDS_BEFORE`` and ``GDS_AFTER`` to compare other
files. Note that the kit's SRAM cells are empty in the GDS, so the comparison
sees an SRAM only through its wires, not by its place.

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
