Verification of releases 2.0 to 3.2
===================================

The testbench of release 1.1 judges every later release unchanged. Its
description, ``tb/README.rst``, belongs to that bench and names the mutants of
the 1.1 draw. Release 3.2 has the function of release 3.0 with the register
port mended under reset and after it, and ``ID`` 0x444C_5307, in ``rtl/``,
``model/`` and ``tests/cases``, and it is verified at both grades, with
``clk_core`` at 1,125 MHz and at 1,062.5 MHz. The sections after Release 3.2
keep what earlier releases added: the new draw's numbers for the same survivors, the logic that
the bench cannot see, the checks of the pins, of the spare cells, of the
``UNLOCK`` cases and of the register block under reset.

Release 3.2
-----------

The benches of release 3.1 run on release 3.2's RTL, with ``ID`` 0x444C_5307
in the generated cases and in the register core's and register block's
benches. The register block's bench adds a drop sweep and two directed cases,
in which the host lowers ``reg_req`` after a reset whatever ``reg_ack`` does,
and a second planted fault, release 3.1's port (Directed simulation of the
register block, below):

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Bench
     - Make target
     - Runs
   * - ``tb/dlsync_tb.sv`` with the ten case sets of ``tests/cases``, in
       Verilator as sign-off runs it
     - ``make signoff-ci``, ``make signoff-ci-1062``
     - ``signoff-29``, ``signoff-30``
   * - ``tests/regport/registers_tb.sv``, the register block with its reset
       synchronizers
     - ``make regport-sim``, ``make regport-sim-fault``, ``make
       regport-sim-drop-fault``
     - ``regport-sim-2``
   * - ``tests/unlock/registers_core_tb.sv``, the register core alone
     - ``make unlock-sim``, ``make unlock-sim-fault``
     - CI (15 of 15, and 4 wrong on its fault)
   * - sign-off's planted faults
     - ``signoff run ... --only faults``
     - ``signoff-29``, ``signoff-30``

Sign-off at both grades gave 98.50% of lines (1,115 of 1,132) and 97.11% of
branches (437 of 450), against release 3.1's 98.67% and 97.32%. The one new
branch that the locked bench leaves uncovered is the port's note of a request
that falls while its access is in flight, since that bench's host never
lowers ``reg_req`` before ``reg_ack`` rises. The register block's bench takes
that branch in its drop sweep. Mutants were caught 28 of 30 (93%) and 17 of
20 in the control logic (85%), with release 3.1's five survivors (8, 29, 99,
101 and 105), strobe latency 25 to 26 cycles and 983.04 Msample/s (runs
``signoff-29``, ``signoff-30``). Survivors 101 (``finish`` without ``~hold &
cross_req``) and 105 (the access fields loaded on every cycle) lie in the
register port, and the register block's bench passes on both at both grades
as well (copies of ``rtl/`` with each applied, run ``regport-sim-2``), so they
stay listed survivors. The SRAM data-pin check passed on the new RTL (run
``sram-data-5``). Gate-level simulation, the scan shift bench, the
unknown-output bench and the spare checks ran on the final netlist and layout
in run ``signoff-34``.

Release 3.1
-----------

The benches of release 3.0 run unchanged on release 3.1's RTL, with ``ID``
0x444C_5306 in the generated cases and the register core's bench, and a
fourth bench drives the register block across core and port resets:

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Bench
     - Make target
     - Runs
   * - ``tb/dlsync_tb.sv`` with the ten case sets of ``tests/cases``, in
       Verilator as sign-off runs it
     - ``make signoff-ci``, ``make signoff-ci-1062``
     - ``signoff-26``, ``signoff-27``
   * - ``tests/regport/registers_tb.sv``, the register block with its reset
       synchronizers
     - ``make regport-sim``, ``make regport-sim-fault``
     - ``regport-sim-1``
   * - ``tests/unlock/registers_core_tb.sv``, the register core alone
     - ``make unlock-sim``, ``make unlock-sim-fault``
     - ``regport-sim-1`` (15 of 15, and 4 wrong on its fault)
   * - sign-off's planted faults
     - ``signoff run ... --only faults``
     - ``signoff-26``, ``signoff-27``

The locked bench's host lowers ``reg_req`` as soon as ``reg_ack`` rises, so it
cannot hold a request across a reset; the register block's bench does (Directed
simulation of the register block, below). Sign-off at both grades gave the
figures of release 3.0: 98.67% of lines (1,112 of 1,127) and 97.32% of
branches (435 of 447), mutants 28 of 30 (93%) and 17 of 20 in the control
logic (85%), with the same five survivors (8, 29, 99, 101 and 105), strobe
latency 25 to 26 cycles and 983.04 Msample/s (runs ``signoff-26``,
``signoff-27``). Survivor 101 lies in the register port (``finish`` without
``~hold & cross_req``); the register block's bench passes on it at both
grades too (run ``regport-sim-1``), because the completion synchronizer is
cleared while the port holds and the core lowers its completion only after
the request falls, so it stays a listed survivor. Gate-level simulation, the
scan shift bench, the unknown-output bench and the spare checks ran on the
final netlist and layout in run ``signoff-28``.

Release 3.0
-----------

Three benches judge the RTL, and sign-off's planted faults judge the main
bench. All but the register core's bench, which makes its own clock, run at
both grades:

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Bench
     - Make target
     - Runs
   * - ``tb/dlsync_tb.sv`` with the ten case sets of ``tests/cases`` (the
       nine of release 2.2 and ``unlock``), in Verilator as sign-off runs it
     - ``make signoff-ci`` (1,125 MHz: lock, design, bench, coverage,
       mutants), ``make signoff-ci-1062`` (1,062.5 MHz: lock, design, bench)
     - ``bench-30``
   * - the same bench and cases in the four-state simulator, with the SRAM
       data-pin monitor bound in
     - ``make sram-data``, ``make sram-data-faults``
     - ``sram-data-3``
   * - ``tests/unlock/registers_core_tb.sv``, the register core alone
     - ``make unlock-sim``, ``make unlock-sim-fault``
     - ``unlock-sim-2``
   * - sign-off's planted faults (``input_stall``, ``strobe_latency`` and
       their own messages)
     - ``signoff run ... --only faults``
     - ``bench-30``

Every target above runs in ``make ci`` except the planted faults, and CI runs
``make sram-data`` at 1,125 MHz only (``GRADE=1062`` gives the other). The bench
takes ``clk_core``'s period from ``+period_ns``, which sign-off adds from the
design file of the grade and the Makefile sets from ``GRADE``. Every run
prints it in its second line, as ``clk_core 0.888889 ns`` at 1,125 MHz and
``clk_core 0.941177 ns`` at 1,062.5 MHz, and in both runs of ``bench-30``
each of the ten runs printed its grade's value.

Sign-off judges coverage and mutants at 1,062.5 MHz only when you run them by
hand (``signoff run signoff/dlsync_1062.toml --only coverage,mutants``), as
run ``bench-30`` did. Both grades gave the figures of release 2.3:

============================= ========================== ======================= =======================
Figure                        Release 2.3 (``bench-23``) 3.0 at 1,125 MHz        3.0 at 1,062.5 MHz
============================= ========================== ======================= =======================
lines covered                 98.67% (1,112 of 1,127)    98.67% (1,112 of 1,127) 98.67% (1,112 of 1,127)
branches covered              97.32% (435 of 447)        97.32% (435 of 447)     97.32% (435 of 447)
mutants caught, all modules   28 of 30 (93%)             28 of 30 (93%)          28 of 30 (93%)
mutants caught, control logic 17 of 20 (85%)             17 of 20 (85%)          17 of 20 (85%)
strobe latency (cycles)       25 to 26                   25 to 26                25 to 26
workload cycles               not recorded               35,961                  33,963
============================= ========================== ======================= =======================

The draw is that of release 2.3, because the RTL is the same. The same five
mutants survive at both grades (8, 29, 99, 101 and 105, in the table under
Mutants), and 14 and 16 are set aside again as changing only a RAM's idle
pins, unused reads or scan mode. None of the five moves a value at a port
against the specification (Dolina-DLSYNC testbench, Surviving mutants), so no case
of the reference model can catch them, and they stay listed weak points of
the bench. No mutant of the draw lies in the logic of ``UNLOCK``. That logic
was mutated by hand for release 2.3 (Release 2.3 below), and the one mutation
that no case can time, the clear winning over the event, is caught by ``make
unlock-sim-fault``.

The planted faults of sign-off passed at both grades (run ``bench-30``). With
the input FIFO read every five cycles (``tests/faults/input_stall.patch``),
the workload run fails at 1,125 MHz with its own message::

   ERROR [workload] 15776.852 ns (clk_dfe cycle 3853): sustained rate 898.48 Msample/s below 983.04: 85 time samples over 93 input periods

At 1,125 MHz the core has 4.58 cycles for each time sample, against 4.32 at
1,062.5 MHz, so the fault fills the FIFO later (first wrong east transfer 126,
against 60). A fault that slows the core to between 4.32 and 4.58 cycles a
sample would pass at 1,125 MHz and fail only at 1,062.5 MHz, so the planted
faults are run at both grades.

Not run for release 3.0: sign-off's ``gatesim``, the scan shift bench, the
unknown-output bench of the final netlist (``make xprop``, ``make
xprop-faults``) and the spare checks, which all need a netlist or a layout.
The unknown-output bench ran once on the RTL in the four-state simulator,
where ``STATUS`` read 0x00000000 with no bit unknown, and failed with
``unknown bits in the STATUS read data: 11`` when bit 11 of the core's read
data was made unknown (run ``bench-30``).

Mutants
-------

Sign-off draws its mutants from the RTL as synthesis reads it, so the new
registers of release 2.0 renumber the draw. The five mutants that survive are
the same mutations as in release 1.1, and the arguments of ``tb/README.rst``
hold for them as written. Run ``sources-2`` (``make signoff-ci`` on commit
``22715ce``, the RTL of release 2.0) caught 28 of 30 over all modules and 17 of
20 in control logic, as release 1.1 did, and covered 98.66% of the lines and
97.32% of the branches (release 1.1: 98.6% and 97.2%).

The RTL of release 2.1 is frozen at commit ``2a1509e``. It gates the write data
of each energy bank and adds no register, so the draw keeps its numbers. The
same checks as in run ``sources-2`` (sign-off with ``--only
lock,design,bench,coverage,mutants``) ran on that RTL before it was committed
and gave the same figures: 28 of 30 and 17 of 20 caught, the same survivors and
the same mutants set aside (14 and 16), and 98.66% of the lines and 97.32% of
the branches covered. The whole sign-off runs ``signoff-12`` and ``signoff-13``
gave the same figures on the committed RTL. Release 2.2 keeps that RTL, and
run ``signoff-15`` gave the same figures again. Releases 2.3 and 3.0 keep the
numbers of the draw and its five survivors (runs ``bench-23`` and
``bench-30``).

============== ========== ================================================= ==============
2.0, 2.1 draw  1.1 draw   Change                                            Draw
============== ========== ================================================= ==============
8              8          ``core_reset.test_mode`` stuck at 0               all modules
29             30         ``resampler.partial_valid`` stuck at 1            all modules
99             100        ``orphan | hold`` stuck at 0                      control logic
101            102        ``~hold & cross_req`` stuck at 1                  control logic
105            106        ``registers.port.start`` stuck at 1               control logic
============== ========== ================================================= ==============

The line of ``partial_valid`` moved from 425 to 525 of
``rtl/dlsync_resampler.sv``. The reasoning on it does not depend on the line.

What the bench cannot see
-------------------------

The SRAM clock gates, the single read of the resampler and the write-data
gates of the energy banks save power and change no value at any port. A fault
that only clocks an SRAM on more edges, makes the resampler refill its history
more often than needed, or lets an idle bank's data pins follow
``write_word``, therefore passes every run of the bench:

- a clock gate whose enable is stuck at 1,
- the history's ``refill`` stuck at 1, or ``history_ok`` stuck at 0,
- the clear of ``history_ok`` on a restart or on a host write to the delay
  buffer left out. A restart empties the fill count, so no output is made for
  at least three samples and the next one refills anyway, and a host write to
  the delay buffer is refused while ``ENABLE`` is high,
- the write-data gate of an energy bank stuck open, which passes
  ``write_word`` whatever ``ce`` and ``we`` are. A bank writes only when both
  are high, so its contents do not change.

None of these was drawn in run ``sources-2`` or on the RTL of release 2.1. If
a later draw lands on one, it survives for this reason, and no case from the
reference model can show it, because the model has no notion of SRAM accesses.

The opposite faults do change values and are caught. A refill that never
happens, a history that does not shift, or a shift that skips the antenna
rotation fails all nine runs (probes on private copies of the RTL, not kept).

Two checks outside the bench cover the gates. The layout's own SRAM clock
check fails when an SRAM clock pin is not driven through its own gate, and
sign-off's power figures over the whole workload and over its steady window
show the SRAM clock power, which a gate stuck open or a refill on every sample
raises (see the integration notes for the figures).

``make sram-data`` covers the write-data gates of the energy banks, and the
held write data of the other seven SRAMs. A monitor bound into the SRAM
wrappers (``tests/sram_data``) counts, in each bench run of the RTL, the edges
at which an SRAM's write data differ from the edge before while the SRAM
writes at neither edge, and ``scripts/sram_data_pins.py`` fails on any such
edge, on a bench run that did not pass, and on an SRAM that reported in no run
or was never written. On the RTL of release 2.1 it found none at any of the 11
SRAMs over nine runs (run ``sram-data-1``), and on the RTL of release 3.0 none
over the ten runs at either grade (run ``sram-data-3``). ``make
sram-data-faults`` plants each energy bank's gate stuck open in a copy of the
RTL: the bench passes and the check fails at the four energy banks and nowhere
else. The same monitor found 862 to 873 such edges at each energy bank on
release 2.0's RTL. Both targets run in ``make ci``. Sign-off's power report
charges no power on SRAM data pins, and the switching of the shared nets is a
few uW (commit ``2a1509e``), so a gate stuck open would not show in the power
figures. The check watches the RTL. The equivalence of the synthesized netlist
with the RTL, which compares the SRAMs at their pins, shows that synthesis
keeps the gates, and sign-off's ``equiv`` and ``rtl`` checks judge the routed
netlist of release 2.1 (runs ``signoff-12`` and ``signoff-13``).

Register clock gates from synthesis
-----------------------------------

Synthesis turns register enables into 65 clock gates (specification, Register
clock gates from synthesis). The RTL is unchanged, so the bench, its coverage
and its mutants are as before. The netlists run the bench in sign-off's
``gatesim`` check with the gates in place, the equivalence of the synthesized
and the placed netlist with the RTL passes on them with ``scan_en`` held at 0,
and sign-off's ``equiv`` check passes on the routed netlist (run
``signoff-10``).

In shift mode a gate must open by its test enable, which synthesis ties to 0
and the scan swap puts on ``scan_en``. The scan shift bench of the final
netlist does not catch a gate whose test enable stayed at 0: with the test
enable of ``clockgate$_1`` (the largest gate of ``clk_reg``) tied low, all 16
chains still shifted their pattern in that run. The gate's functional enable
comes from ``registers.port.in_req``, itself a flop of chain 14; why the gate
let the pattern through was not traced. This is a listed miss: ``make
own-checks-faults`` keeps the case ``scan_shift gate without test enable``,
and it fails there. The structural check of the layout covers it instead:
``make sram-clocks`` also fails when the test enable of any clock gate, of an
SRAM or of registers, does not come from ``scan_en`` through buffers, and
fails on a layout in which that gate's test enable is moved onto its own
enable net (case ``sram_clocks untest-gate`` of ``make own-checks-faults``).

Pins of release 1.1
-------------------

Release 2.1 places every signal pin where release 1.1 has it, from the pin
table that run ``pins-1`` took from the rebuilt routed DEF of release 1.1, and
keeps the SRAMs at their 1.1 places. Four checks hold the pins.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Fails when
     - Bad input seen failing
   * - pin hook (``flow/pins.tcl``)
     - a port has no row in the table or a row names no port, a table line
       cannot be parsed, or a pin leaves its edge, span or group order or
       stands over a north SRAM
     - a table without the row of ``dfe_valid``, and a table with
       ``dfe_valid`` at 60.0 um, outside its group's span (``make
       pin-faults``, run ``pins-2`` and every CI run)
   * - hook after the pin placer (``flow/hooks/io_placement_post.tcl``)
     - any pin's layer or shape differs from the table
     - ``dfe_valid`` moved one track after the pin hook placed it (``make
       pin-faults``). The unchanged table passes both checks.
   * - sign-off ``frozen`` with the start ``build/pins/release_1.1.def``,
       written from the tables and ``flow/outline.mk``
     - pins, pin order, outline or placement differ from the start
     - the rebuilt 1.1 DEF with ``dfe_valid`` moved one track south (run
       ``pins-1``), 3 of 4 items passed. It passed 4 of 4 on the unchanged
       DEF.
   * - ``scripts/lef_pins.py``
     - a PIN section of the LEF view is missing, added or drawn differently
       from release 1.1's
     - release 2.0's LEF, 178 of 346 pins (run ``pins-1``). It passed on the
       rebuilt 1.1 LEF.

The pin placer placed no pin in runs ``route-13`` to ``route-17``, because
every pin was already fixed. The LEF view of release 2.1 is compared with
1.1's in run ``signoff-13``.

The pins of release 1.1 lengthen the resampler's paths from ``history`` to
``partial_i`` and ``partial_q`` (run ``route-13``). With the repairs free to
size scan flops, the logic power of release 2.1 met its goal of 10.5 mW by
0.055 mW (10.445 mW in run ``route-17``, an estimate). Release 2.2 reaches
10.23 mW with the spares against a goal of 10.40 mW (run ``signoff-15``).

Spare cells
-----------

The spare cells of release 2.2 take no part in the function, so the bench
cannot see them. Their checks are structural, on the placed layout in CI and
on the routed one in ``make own-checks``, and each fault that they must catch
is planted once in ``make spare-faults``, which runs in CI:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Planted in a copy of the placed layout
     - Printed by the check
   * - a spare input taken off its tie-low net
     - ``spare_report: FAIL input: spare_00_nand2_0 pin B has no net``
   * - the 24 spares of one cluster removed
     - ``spare_report: FAIL missing: cluster 26 (control): none of its 24 spares is in the layout``
   * - a spare moved by four sites and left unfixed
     - ``spare_report: FAIL moved: spare_00_inv_0 PLACED at ...``
   * - a spare gate's clock moved behind a FIFO entry gate
     - ``spare_report: FAIL clock: spare_00_gate pin CLK is clocked through clock gate ...``
   * - an unused spare's output joined to a design net
     - ``spare_report: FAIL output: spare_00_nand2_1 pin Y drives net ...``, and a
       pass once that spare is listed in use
   * - three more clusters without flops (6.4 um2)
     - ``check_targets: FAIL utilization: ...`` at 57.005% (run ``spares-5``)

The routed spare flops shift in their chains in the scan shift bench (all 16
chains, run ``signoff-15``). Sign-off's ``equiv`` compares them with their
gates held open, and ``rtl`` the same way, so that each loads its tied-low D
(run ``spares-2``). A change that uses a spare gate must take it out of that
hold (integration notes, Spare cells). The spare checks do not judge whether a
spare can be reached by a metal change without a detour: the distance bound
of 29 um is the only measure of that.

Release 2.3
-----------

Release 2.3 added the sticky flag ``UNLOCK`` in bit 11 of ``STATUS`` and read
``ID`` 0x444C_5304. Its RTL was release 2.2's with the release's RTL patch
applied in a copy, and the bench was unchanged. The bench takes every expected
value from the case files, so the new behaviour reaches it through the
reference model and the case generator, which a second patch changed in the
same copy. Release 3.0 has both changes in ``rtl/``, ``model/`` and
``tests/cases``, with ``ID`` 0x444C_5305, and release 2.3's patches and
build stay at commit ``12213ab``.

The model sets ``UNLOCK`` at the strobe of a track evaluation that makes the
``LOSS_FRAMES``-th miss in a row, and clears it on a write of 1 to bit 11 of
``STATUS`` and on a core reset. ``ENABLE`` falling, a reset and a failed search
leave it as it is. The nine runs of release 2.2 change only in their reads of
``ID``, two in ``host`` and 14 in ``resets``. Their reads of ``STATUS`` give
the values of release 2.2, because the masked ones leave out bit 11 and those
of every bit come before the first lock.

Whether a clear near a loss of lock leaves ``UNLOCK`` set depends on the order
of the two in ``clk_core`` cycles, which the bench does not control. The
generator therefore keeps every write of 1 to bit 11 of ``STATUS`` at least 64
``clk_dfe`` cycles away from the end guard of a track frame that loses the
lock (Bench cases, Host timing). With the clear before the second loss moved to 35 cycles ahead of it,
generation stopped with ``op at 8592 (0x008 <= 00000800) within 64 cycles of a
unlock``.

The run ``unlock`` holds the new cases. A path at 20.4 is tracked with N = 64,
F = 1, ``THRESH`` = 28 and ``LOSS_FRAMES`` = 2, in frames of 600 samples. Noise
frames without a preamble give the misses and the failed searches. Each read
of ``STATUS`` compares ``LOCK``, ``ALIGNED`` and the four sticky flags (mask
0xF03), and every read lies at least 80 ``clk_dfe`` cycles from any change of
``STATUS`` that the stream makes.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Case
     - ``STATUS`` read
     - What it shows
   * - locked in track before any loss
     - 0x003
     - no ``UNLOCK`` without a loss
   * - first loss, a failed search, then the search locks again
     - 0x803 in the next track frame
     - a loss of lock read after the controller has locked again
   * - a write of 0xFFFFF7FF to ``STATUS``, and of 0x800 to ``MEM_SEL``
     - 0x803
     - only bit 11 of a write to ``STATUS`` clears ``UNLOCK``
   * - a clear after the first miss of the second loss, read, then a second
       clear as the last access before the loss
     - 0x003, then 0x800 after the loss
     - a clear wholly before a loss leaves the loss set
   * - a clear after the second loss
     - 0x000
     - a clear after the loss takes effect
   * - the failed search that follows
     - 0x000
     - a failed search sets nothing
   * - ``ENABLE`` cleared while locked, then set again
     - 0x000, and 0x003 after the next lock
     - ``ENABLE`` falling while locked sets nothing
   * - third loss, the search locks again, then ``rst_core_n`` low for 8
       ``clk_core`` cycles while locked
     - 0x803 before the pulse, 0x000 after it and 0x003 after the next lock
     - a long core reset clears ``UNLOCK`` and sets nothing
   * - ``rst_core_n`` low for one cycle while locked, with ``UNLOCK`` at 0
     - 0x000, and 0x003 after the next lock
     - a one-cycle core reset sets nothing

The one-cycle pulse is needed as well as the long one. After a long pulse the
lock falls while the flag is still held in reset. After a one-cycle pulse the
flag leaves reset while the lock's value of the cycle before is still 1, so a
strobe term lost from the event would set ``UNLOCK`` there. With
``tim_strobe`` stuck at 1 in the event and the reads after ``ENABLE`` falling
left out, only the read after the one-cycle pulse failed.

Run ``bench-23`` (sign-off with ``--only lock,design,bench,coverage,mutants``
on the sources of commit ``1193cc7``, the ten runs in the patched copy) passed
every check, with the default draw of mutants from the patched RTL.

============================== ======================== ========================
Figure                         Release 2.2              Release 2.3
============================== ======================== ========================
lines covered                  98.66% (1,108 of 1,123)  98.67% (1,112 of 1,127)
branches covered               97.32% (435 of 447)      97.32% (435 of 447)
mutants caught, all modules    28 of 30                 28 of 30
mutants caught, control logic  17 of 20                 17 of 20
bench runs                     9                        10
all runs in Verilator          8.9 s                    11.0 s
============================== ======================== ========================

The counts of release 2.2 come from the bench and coverage checks of its own
configuration on the same commit, recorded with run ``bench-23``. The draw
kept its numbers: the same five mutations survived (8, 29, 99, 101 and 105,
as in the table under Mutants), and 14 and 16 were set aside again.

No mutant of the draw lies in the new logic, so the draw does not judge it.
The new logic was therefore mutated by hand in a private copy of the patched
RTL (not kept), one mutation at a time, and each mutant ran all ten runs. The
34 mutations, in sign-off's terms, are:

- ``locked_prev`` stuck at 0, stuck at 1 and inverted,
- in ``status_unlock``: ``tim_strobe``, ``locked_prev`` and ``~locked`` each
  stuck at 0 and at 1, ``~locked`` inverted, ``tim_strobe & locked_prev``
  stuck at 1 and inverted, and ``status_unlock`` stuck at 1 and inverted,
- in the next state of ``unlock_flag``: the event and the held flag each stuck
  at 0 and at 1, ``access_wdata[11]`` stuck at 1 and at 0 and replaced by
  ``access_wdata[10]``, ``write`` and ``select_status`` stuck at 1, the clear
  stuck at 1 and at 0, its inversion, the AND and the OR each inverted, and
  the clear winning over the event,
- the reset of ``unlock_flag`` lost, and its reset value at 1,
- bit 11 of the ``STATUS`` read stuck at 0 and at 1, and bit 0 of ``ID``
  inverted.

All but one failed the run ``unlock``, or for ``ID`` the runs ``host`` and
``resets``. Three of them passed every run of the first draft of ``unlock``
and led to cases in the table above. ``access_wdata[11]`` and ``select_status``
stuck at 1 are caught by the writes of 0xFFFFF7FF to ``STATUS`` and 0x800 to
``MEM_SEL``. ``write`` stuck at 1 keeps a clear in force until the next access
and is caught by the clear that is the last access before a loss.

One mutation survives: the clear winning over a loss of lock in the same
cycle, ``(status_unlock | unlock_flag) & ~clear`` in place of ``status_unlock
| (unlock_flag & ~clear)``, where ``clear`` is ``write & select_status &
access_wdata[11]``. The bench starts each host operation on a
``clk_dfe`` cycle, and its access reaches the core up to about 100
``clk_core`` cycles later, so no case can place a clear in the cycle of a
strobe. The directed simulation of the register core, ``make unlock-sim``,
catches it.

Not run for release 2.3: the bench in the four-state simulator, sign-off's
``gatesim`` and its planted faults. Release 3.0 runs the first and the last
(runs ``sram-data-3`` and ``bench-30``), and ``make test-model`` checks the
committed cases with the run ``unlock`` (28 tests).

Directed simulation of the register core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot place an UNLOCK event in the clk_core cycle in which a host
write to STATUS takes effect, because that cycle depends on the register
port's synchronizers. ``tests/unlock/registers_core_tb.sv`` therefore drives
``dlsync_registers_core`` of ``rtl/`` at its own ports. A request on
``cross_req`` executes in the cycle after the third clk_core edge (two
synchronizer flops, then the capture), so the bench raises ``status_unlock`` in
that cycle. At its closing edge the bench checks that ``status_unlock``,
``write`` and the clear of bit 11 are all high, so the event-wins check cannot
pass with the event in another cycle.

==================================================== ====================================================
Step                                                 Expected
==================================================== ====================================================
reads after the core reset                           ``ID`` is 0x444C_5306, STATUS bit 11 is 0
one-cycle ``status_unlock``                          UNLOCK is set, STATUS bit 11 reads 1
write of 0x700 to STATUS                             UNLOCK stays set
write of 0x800 to STATUS                             UNLOCK is cleared, STATUS bit 11 reads 0
write of 0x800 with ``status_unlock`` in its write   UNLOCK is 1 after that edge and reads 1, with the
cycle                                                flag set before and with it clear before
==================================================== ====================================================

``make unlock-sim`` runs the bench on ``rtl/`` and must print
``registers_core_tb: PASS, 15 checks``. ``make unlock-sim-fault`` applies
``tests/faults/unlock_clear_wins.patch`` to a copy of the RTL, in which the
clear is applied after the event is merged in. The bench must fail there at
the event-wins check and its read-back and at no other check. Release 2.3 ran
both on its patched copy (run ``unlock-sim-1``), and release 3.0 on ``rtl/``
(run ``unlock-sim-2``), each with 15 of 15 checks passed and 4 of 15 wrong on
the fault. Both targets run in ``make ci``.

Directed simulation of the register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either side of the register port brings ``reg_ack`` low while it
lasts, a request still high when it ends is carried out again, and
``reg_ack`` rises only for a request that has stayed high since its access
started (Dolina-DLSYNC interface, Register port). The directed bench
``tests/regport/registers_tb.sv`` drives ``dlsync_registers`` of ``rtl/`` at
its own ports, with ``rst_core_n`` and ``rst_reg_n`` each passing its own
``dlsync_reset_sync`` as in the top level. Monitors watch ``reg_ack`` at every
change. ``tests/regport/README.rst`` describes the cases and derives the
bounds:

============================================== ==========================================================
Case                                           Expected
============================================== ==========================================================
plain accesses                                 ``ID`` reads 0x444C_5307, ``DELAY`` reads back 0x1ABC
write held across ``rst_core_n`` low for       ``reg_ack`` low from the fourth ``clk_reg`` edge after the
120 ns after the acknowledge, and for 25 ns    fall until the rise, the held write acknowledged again
at 32 points around it                         after the reset, ``DELAY`` read back
write held across ``rst_reg_n`` low for 25 ns  ``reg_ack`` low from the third ``clk_reg`` edge after the
before and for 120 ns after the acknowledge    fall (never high in the short reset), the held write
                                               acknowledged again, ``DELAY`` read back
drop sweep: a write of ``MEM_SEL`` whose       ``reg_ack`` never rises while ``reg_req`` is low, the read
``reg_req`` falls N cycles after the first     of ``WINDOW`` returns ``WINDOW``'s value, ``MEM_SEL`` holds
acknowledge, then a read of ``WINDOW``, for    the written value (or 0 after a core reset)
core resets of three ``clk_core`` cycles and
120 ns and port resets of 6 ns and 120 ns,
with N over every ``clk_reg`` edge from before
the port's hold ends to after the repeated
acknowledge
the same with ``rst_core_n`` low from cycle    the same
4.85 for 32.5 ns and ``reg_req`` lowered at
cycle 15, and with ``rst_reg_n`` low from
cycle 4.18 for 52.6 ns and ``reg_req`` lowered
at cycle 24
============================================== ==========================================================

``make regport-sim`` runs the bench with ``clk_core`` at 888.889 ps and at
941.177 ps and must print ``registers_tb: PASS, 443 checks`` at each. Two
planted faults must make it fail. ``make regport-sim-fault`` applies
``tests/faults/regport_ack_survives_reset.patch``, in which only the port's
own reset clears ``reg_ack``, as in release 3.0, and the bench must fail at
each grade at core-reset checks only. ``make regport-sim-drop-fault`` applies
``tests/faults/regport_ack_after_drop.patch``, release 3.1's port, which
acknowledges an access started again after a reset whatever ``reg_req`` has
done since, and the bench must fail at each grade in every form of the drop
sweep and in both directed cases, and nowhere else. In run ``regport-sim-2``
all 443 checks passed at each grade on ``rtl/``, 89 were wrong on the first
fault and 23 on the second at each grade. All three targets run in ``make
ci``.

The bench does not cover these:

- The simulation has no gate delays, so no synchronizer flop goes metastable.
- The status inputs and the memory handshakes are tied off, and the accesses
  go to ``DELAY``, ``MEM_SEL`` and ``WINDOW``, so a ``STATUS`` clear (write 1 to
  clear) or a ``MEM_DATA`` access that a reset repeats is not simulated.
- A write that the core carried out before a reset is carried out again
  after it while its request is held, so it takes effect twice. For
  ``DELAY`` and ``MEM_SEL`` the second write leaves the same value.
- The drop sweep runs at one phase of ``clk_core``, with the reset falling
  1 ns after the first acknowledge. The directed cases have a fall just
  before the acknowledging edge, each with one fall of ``reg_req``.
- The ``MEM_SEL`` checks fail on neither planted fault. Runs outside the
  bench on other faulty copies made them fail (tests/regport/README.rst,
  Limits).

Four-state read of STATUS
~~~~~~~~~~~~~~~~~~~~~~~~~

``make xprop`` reads STATUS through the register port after the resets and
fails if any bit of ``reg_rdata`` is unknown or ``reg_ack`` does not complete
the handshake. ``reg_rdata`` is reset to 0, so only a read shows the flags of
the core. On release 2.2's routed netlist STATUS reads 0x00000000 (run
``xprop-status-1``). ``make xprop-faults`` leaves the D input of the core's
read data flop of bit 11 (``registers.core.cross_rdata[11]``) undriven in a
copy of the netlist, and the bench must then fail with ``xprop: FAIL unknown
bits in the STATUS read data: 11``. The bench without the read passed that
copy. The routed netlist of release 2.3 had not been built when the read was
added, so it ran only on the synthesized netlist of the patched sources, where
it passed and failed on the same planted fault. The bench still runs
``clk_core`` at 941 ps. In release 3.0 it has run only on the RTL (Release
3.0), because the final netlist was not built for these runs.

GDS layers
~~~~~~~~~~

Release 2.3 compared its GDS with release 2.2's layer by layer, so that only
metal and via layers could differ, and showed the comparison failing on
planted faults in a small synthetic layout. The comparison and its faults
belong to the metal-only change and stay with it at commit ``12213ab``.
Release 3.0 is a new layout and has no such comparison.
