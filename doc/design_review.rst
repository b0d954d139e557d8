Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each row below is a fault that a reviewer showed
with a concrete case, the fix that went into :doc:`specification`, and the
bench run or flow run that covers it. Bench runs are named as in
``tb/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A path at 1,000.3 samples makes W equal over 13 positions, so a fit on
       W's peak returns 32/64 for every fraction.
     - serious
     - Timing and fraction come from the first difference D. W's peak serves
       the lock test. One guard position at each end.
     - bench ``fraction``
   * - DR-2
     - The latency table started at the FIFO write edge. With the 2,000 ps
       input delay and an extra input register the strobe came 33.5 cycles
       after the sample was presented.
     - serious
     - The FIFO entries and write pointer are the west boundary registers. The
       budget counts from the moment the sample is presented (26.3 cycles).
     - every bench run prints ``strobe_latency_cycles``; the locked goal
       holds its maximum to 30
   * - DR-3
     - A ``clk_half`` register samples every second core cycle, so half of the
       antenna-samples were lost and an odd start split a pair.
     - serious
     - Pairs are formed in ``clk_core`` from the half-rate phase, with a
       one-entry skid.
     - bench ``workload`` (both phases, every sample checked)
   * - DR-4
     - A 12-bit position used as the read offset of a 1,024-sample buffer
       reads the wrong sample. A fraction wrap needs two new samples in one
       time sample.
     - serious
     - The delay is defined from a programmable base and range-checked. Delay
       and phase change together, and the whole history is refilled.
     - bench ``fraction`` (wraps both ways, jump at lock), ``range``
   * - DR-5
     - In track, the peak of a 17-position window is only 1.07 times its own
       mean, so a clean signal loses lock.
     - serious
     - Track compares its peak with the mean held from the last search.
     - bench ``track``
   * - DR-6
     - A short ``rst_dfe_n`` pulse drops samples, and every later position is
       reported early while locked.
     - serious
     - A frame in which the stream broke is void, and the controller waits for
       the next slot marker.
     - bench ``void``, ``resets``
   * - DR-7
     - A host write to an energy SRAM is itself a read-modify-write and can
       lose the datapath's update while ``reg_ack`` is returned.
     - serious
     - Host writes to the energy and delay SRAMs land only while the datapath
       is stopped, and otherwise set ``HOST_ERROR``.
     - bench ``host``
   * - DR-8
     - 775 ps of logic per stage gives -11 ps at SS with 5% OCV before skew.
     - serious
     - At most 700 ps of logic and wire per stage, 620 ps on clock-gate
       enables.
     - placed timing at SS (runs ``place-1``, ``synth-2``) and setup in
       sign-off (run ``signoff-1``)
   * - DR-9
     - A 30 ps SRAM clock advance is 18 ps at FF, short of the SRAMs' 50 ps
       hold by about 4 ps on all 1,426 input pins.
     - serious
     - About 45 ps of advance at SS, with one delay cell per SRAM input as a
       fallback.
     - hold at FF in sign-off (run ``signoff-1``) and the SRAM row of
       the hold report (``make hold-report``)
   * - DR-10
     - With 5% OCV on two unshared trees, the ``clk_core`` to ``clk_half``
       crossing has -22 ps of hold at FF when ``clk_half`` is 25 ps late.
     - minor
     - About two delay cells per crossing bit, reported under that clock pair.
     - hold at FF in sign-off (run ``signoff-1``) and the clock-pair rows
       of the hold report (``make hold-report``)
   * - DR-11
     - The full insertion delay added to the 420 ps ``tim_*`` budget gives
       -14 ps.
     - none
     - No change: port budgets count from the mean clock arrival at the
       boundary registers.
     - sign-off's sdc and clocks checks (run ``signoff-1``, port skew
       10.3 ps)
   * - DR-12
     - A 3 ns ``rst_core_n`` pulse is missed by the ``clk_dfe`` side about 31% of
       the time, which leaves the FIFO pointers out of step.
     - minor
     - Each side of a crossing holds its half in reset until the other side
       acknowledges (see SR-4), which also stretches a short pulse.
     - bench ``resets`` (one-cycle pulses)
   * - DR-13
     - At phase 32 a full-scale history gives 40,959, which wraps to -24,577.
     - minor
     - Round and saturate to 16 bits.
     - bench ``range``; model test

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - After a 16-frame search, track compared one frame's peak (1,000) with the
       16-frame mean times 4 (6,400), so a clean signal lost and regained lock
       forever.
     - serious
     - The track test scales the one-frame peak by the number of search
       frames.
     - bench ``track`` (four search frames); model test
   * - SR-2
     - The read offset "position minus base" grows when the signal arrives
       later, so a timing error doubled instead of cancelling.
     - serious
     - The delay behind the newest sample is base minus (position +
       fraction/64), and the integer delay, phase and range check derive from
       it.
     - bench ``fraction``, ``workload`` (the symbol start stays put while the
       path moves)
   * - SR-3
     - Lock came from the peak of W and timing from the global peak of D, so a
       lone echo far from a four-path group was reported.
     - serious
     - The timing comes from the largest D among the 16 positions summed by the
       peak of W.
     - bench ``multipath``; model test
   * - SR-4
     - A core reset stretched to two ``clk_dfe`` periods released the read side
       before the write pointer cleared, so the core read stale words for about
       800 cycles.
     - serious
     - Each side holds its half of the FIFO in reset until the other side's
       reset has been acknowledged through a synchronizer. The west write side
       is released last.
     - bench ``resets`` (one-cycle pulses of each reset)
   * - SR-5
     - A void frame in the middle of a four-frame search had already added
       energy to half of the positions, so a weaker path was reported.
     - serious
     - A void frame discards the whole accumulation, and the next complete
       frame overwrites the SRAMs.
     - bench ``void``; model test
   * - SR-6
     - The first reportable position needs D(0), which needs W(-1) summed over
       the same frames. Only the last frame's W(-1) was at hand.
     - serious
     - W(-1) is accumulated in a register over the search frames.
     - bench ``edge``; model test

Release 1.1 review
------------------

The ECO of release 1.1 was reviewed in the same way, by a reviewer who had no
part in it and worked from the request, the specification and the ECO's
scripts and reports. The first two rows come from the ECO's own trial run
``eco-1``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - One ``scan_mode`` net from the port reached gates up to 148 um away, and
       their input slew was 0.51 ns at SS against 0.32 ns.
     - serious
     - A buffer at the pin and one halfway to each group of far gates.
     - sign-off ``electrical`` of the ECO
   * - ER-2
     - With the scan outputs gated, the functional bound and hold exception on
       ``scan_out`` matched no path.
     - minor
     - The patched copy of the functional constraints drops them.
     - sign-off ``exceptions`` of the ECO
   * - ER-3
     - The router rewired three nets that the ECO did not touch
       (``_10782_``, ``_10770_``, ``_06305_``), and the target on rerouted nets
       had been raised to let that pass.
     - serious
     - Every untouched routed net is held as fixed wiring while the router
       works. The target is the ECO's own count of 62 nets.
     - sign-off ``frozen`` and the goal on ``nets_rerouted``
   * - ER-4
     - The views and own checks of 1.1 read the 1.0 constraints, which still
       bound ``scan_out``.
     - minor
     - Both take the patched copy of the constraints.
     - ``make eco-views``, ``make eco-own-checks``
   * - ER-5
     - The ECO wrote into ``build/eco`` whatever build folder was given, and a
       declared target ``eco-equivalence`` did nothing and passed.
     - minor
     - The ECO's folder follows ``BUILD``, and the empty target is gone.
     - ``make -n`` with another ``BUILD``
   * - ER-6
     - The slack report of the touched paths counted its lines, so a path that
       was not found still passed.
     - minor
     - It fails on a path that is not found.
     - ``make eco-paths``
   * - ER-7
     - ``make signoff`` ran both sign-off runs at once, beyond the machine's
       cores.
     - minor
     - One sign-off run at a time, with the other release's own checks beside
       it.
     - ``make signoff``
   * - ER-8
     - The four-state test shifted for 150 cycles, fewer than a chain's 537
       flops, so the gated outputs saw only the chains' state after reset.
     - minor
     - It shifts for 600 ``clk_core`` cycles.
     - ``make eco-own-checks`` (``xprop``)
   * - ER-9
     - The sign-off of 1.1 leaves out the two faults that require the bench's
       own messages, and CI ran no coverage or mutants on the 1.1 sources.
     - minor
     - CI runs coverage and mutants on both. The message faults run in the 1.0
       configuration only, with the same bench file.
     - ``make ci``; sign-off ``faults`` of 1.0

Release 2.0 plan review
-----------------------

The plan of release 2.0 (power recovery) was reviewed before the RTL work. Its
findings are numbered on from the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - The flow takes every SRAM clock pin off its net and drives it from a
       buffer fed by the ungated ``clk_core`` tree. The new gates would drive
       nothing, every SRAM would be clocked on every edge again, and the bench
       would still pass, because ``ce`` still qualifies each access.
     - serious
     - The branch is tap, feed buffer, gate, driver buffer, SRAM pin, with the
       gate found from the pin and kept. ``make sram-clocks`` fails the layout
       when an SRAM clock pin is not driven through its own gate.
     - ``make sram-clocks`` on the routed layout and its planted faults
       (``make own-checks-faults``); sign-off's ``power`` (runs ``signoff-9`` and ``signoff-11``)
   * - DR-15
     - Into the 25 fF SRAM pin, ``ICGx1`` gives about 188 ps of delay and
       371 ps of slew at SS, above the kit's 320 ps limit, so the advance of
       about 61 ps cannot be built through it.
     - serious
     - A driver buffer between the gate and the pin. The branch takes about
       110 ps and the enable has about 680 ps from its register.
     - sign-off ``slack`` (gating checks included) and ``electrical``;
       ``make clock-report`` with SRAM pins (runs ``signoff-9`` and ``signoff-11``)
   * - DR-16
     - The committed cases expected 0x444C_5301 in 2 reads of ``host`` and 14
       of ``resets``, so both runs would fail on 0x444C_5303.
     - serious
     - The model's ``ID`` changes and the cases are regenerated. Only those
       16 expected reads change, and the workload's stimulus stays.
     - every bench run; the diff of the cases at commit ``300c3b6``
   * - DR-17
     - The resampler read all four delay banks every time sample (29% of edges
       each, not 12%), and sign-off's power averages the whole workload run,
       whose first half is idle.
     - serious
     - One read of the newest time sample in steady state. Targets on
       sign-off's figure (at most 50.0 mW) and a cut of at least 30% over the
       bench's steady window.
     - sign-off ``power`` over the whole run and over the window
       (``signoff/dlsync_steady.toml``, runs ``steady-1``, ``steady-2`` and ``steady-3``)
   * - DR-18
     - The SRAM clock advance was stated as 45 ps and as 61 ps.
     - minor
     - 61 ps at SS, at least 27 ps at FF.
     - ``make clock-report`` SRAM rows and hold at FF (runs ``signoff-9`` and ``signoff-11``)

Release 2.0 review
------------------

The changed architecture of release 2.0 was reviewed by a reader who had no
part in it, from the requirements, the plan, the specification and the RTL
and flow changes, before the layout was closed. The reader ran no simulation
or layout. Each row is a finding and what was done with it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A resampler that refills its history on every sample, or a delay-bank
       gate whose enable is stuck at 1, changes no output, so the bench passes.
       The refill costs about 2 mW over the steady window, and neither power
       target need fail.
     - serious
     - The structural check ``make sram-clocks`` catches a gate that is
       bypassed, shared or fed from another enable. A mutant that only adds
       refills cannot be caught by the locked bench and is argued in
       :doc:`verification`.
     - ``make own-checks-faults``; :doc:`verification`
   * - PR-2
     - The 16 scan output gates on the bare ``scan_mode`` port net, up to
       148 um away, broke the slew limit in the ECO of release 1.1 (0.51 ns at
       SS against 0.32 ns).
     - serious
     - After the tree the flow repairs slews and loads with ``scan_mode`` free, and
       the routed ECO stage counts and repairs them with both test ports free.
       The routed report gives the net's worst slew.
     - sign-off ``electrical`` in both modes (runs ``signoff-9`` and ``signoff-11``)
   * - PR-3
     - The steady-window power was planned as a script of the project's own,
       while sign-off's power check takes a window from the bench's figures.
     - minor
     - Sign-off's power check measures the window, with the bench's
       ``steady_start_ns`` and ``steady_end_ns``. ``scripts/power_split.py``
       only splits its figures.
     - runs ``steady-1``, ``steady-2`` and ``steady-3``
   * - PR-4
     - The SRAM clock check followed inverters without counting them, so an
       enable that is the inverse of ``ce`` would pass.
     - minor
     - The gate's enable and the SRAM's ``ce_in`` must come from the same
       register pin through the same number of inversions. A planted fault
       with an inverted enable fails the check.
     - ``make own-checks-faults``
   * - PR-5
     - The tap search could hang several feeds, or one on the ``clk_core``
       port net, and judged trials by advance alone.
     - minor
     - The ``clk_core`` port net is no longer a tap. One feed per tapped net
       left seven SRAMs between -20 and 13 ps of advance, so feeds may share a
       net, and the flow reports each tapped net's feeds, slew and load (eight
       feeds on one trunk net at 58.3 ps and 27.4 fF at SS in run
       ``route-6``, within the limits).
     - sign-off ``electrical``; ``make clock-report``
   * - PR-6
     - The delay banks shared one write-data register and the energy banks
       another, so every write toggled the data pins of three idle banks
       (about 0.6 mW at full rate).
     - minor
     - The delay banks and the coefficient memories have their own address,
       write-enable and write-data registers (commit ``80c6003``). The energy
       banks keep their own address and write enable but share ``write_word``
       again (commit ``22715ce``), because a copy for each bank cost 384
       flip-flops and put the starting utilization at 57.19% (run
       ``route-6``). Since commit ``2a1509e`` each energy bank takes
       ``write_word`` through a gate of its own registered ``ce`` and ``we``,
       so the data pins of an idle bank stay at zero.
     - ``make check-targets`` (utilization); ``make sram-data`` (run
       ``sram-data-1``); rows R4 and R5
   * - PR-7
     - The specification still described the removed ECO stage of release 1.1
       and had no section on release 2.0.
     - minor
     - The Release 1.1 section is now a summary, and a Release 2.0 section
       describes the gates, the single read, the branches and the targets.
     - this document set

Review of release 2.0 for release 2.1
-------------------------------------

Release 2.1 keeps the RTL and power of release 2.0 in a new layout whose every
pin stands exactly where release 1.1 has it. Release 2.0 was reviewed again
ahead of it, and the findings were filed with the release 2.1 work under the
numbers R1 to R5. Each row gives the finding, what was done and the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pin placer chose each pin's position from the placement, so the
       pins were an output of the layout instead of an input from the chip,
       and release 2.0's pins moved against 1.1's. Runs ``route-10`` and
       ``route-12`` had fixed the pins with a script and a hook that were not
       in the repository.
     - serious
     - ``scripts/pin_table.py`` takes the 344 signal pins and 11 SRAM places
       of release 1.1, rebuilt from commit ``c8cc43f``, into two generated
       tables. ``flow/pins.tcl`` places every pin from the table as a fixed
       pin and checks the side and group rules against it, and the hook after
       the pin placer fails when any pin differs from the table. Sign-off's
       ``frozen`` check keeps pins, pin order, outline and placement against a
       start DEF that make writes from the tables and the outline. Commit
       ``de18b3f``.
     - run ``pins-1`` (the start against the rebuilt 1.1 database, 4 of 4
       passed, and failed with one pin moved one track;
       ``scripts/lef_pins.py`` failed on release 2.0's LEF, 178 of 346 pins);
       ``make pin-faults`` (run ``pins-2``, and in CI); the pin placer
       placed no pin in runs ``route-13`` to ``route-17``;
       sign-off ``frozen`` and the LEF comparison of release 2.1 (run
       ``signoff-13``)
   * - R2
     - Run ``route-12`` ran with 6 threads and run ``route-11`` with 8, so
       part of the difference between them could come from the thread count.
     - minor
     - Run ``route-13`` repeated the layout with 1.1's pins on the sources of
       run ``route-11`` at 8 threads and gave the figures of run ``route-12``
       to the last digit (97 failing endpoints before repair, WNS -88.4 ps,
       TNS -3,130.6 ps, 10,645 SLVT cells or 26.87%, logic 10.75 mW). The
       pins made the difference. Every layout that a run record compares now
       runs at 8 threads.
     - run ``route-13``
   * - R3
     - Even in run ``route-11`` the setup slack after the clock tree and
       before its repair was -75.8 ps on 46 endpoints, and the repairs moved
       5,814 cells to another threshold voltage. Which paths failed before
       repair, and why, was not recorded, so the logic power margin rested on
       repairs of unknown cause.
     - serious
     - The hook after the tree writes the failing setup paths before repair,
       with the five worst in full, and ``scripts/unrepaired_paths.py`` groups
       them by kind (commit ``2c3fa68``). The group that grew with 1.1's pins
       is the resampler's ``history`` to ``partial_i`` and ``partial_q``
       paths (43 to 65 endpoints, TNS -915 to -2,594 ps). Each starts at a
       ``history`` register behind the clock gate ``history_gate``, 36 to
       49 ps late against the capture, and that register is a scan flop of
       drive 1 that drives 15 fF in 172 to 187 ps. The flow barred every scan
       flop from the repairs. Now the repairs may size scan flops, and only
       the negative-edge ``SDFL*`` stay barred (commit ``71f8686``). They may
       not move scan flops to SLVT (commit ``3491d0d``), because in run
       ``route-16`` the 949 scan flops that they put there drew 1.48 mW of
       the 4.56 mW of sequential power.
     - runs ``route-13`` (paths grouped), ``route-14`` (10.95% SLVT, logic
       10.43 mW) and ``route-16``; run ``route-17`` with the sources of
       release 2.1 (19.49% SLVT, logic 10.445 mW, setup +46.3 ps, hold
       +8.3 ps, sign-off with ``--only``). The logic goal of 10.5 mW is met
       by 0.055 mW, which stays a weak point.
   * - R4
     - Row PR-6 said that every SRAM has its own write-data register (commit
       ``80c6003``), which commit ``22715ce`` had undone for the energy banks.
     - minor
     - Row PR-6 states what holds now for the delay banks, the coefficient
       memories and the energy banks.
     - this document
   * - R5
     - The pending row ``own:energy_write_data`` gave no figure for the power
       that the shared write-data register costs.
     - minor
     - Measured on release 2.0: 15,006 of the workload's 20,008 data-pin
       changes fell at idle banks, about 6 uW at the SRAM pins by the SRAM
       Liberty's 0.013 pJ a transition over the workload and 12 uW over the
       steady window, and 1.42 and 2.86 uW of switching on the shared nets.
       Sign-off's power report charges no power on SRAM data pins. Each
       energy bank now gates its data input with its own registered ``ce``
       and ``we`` (commit ``2a1509e``). This adds 512 NOR2 and 4 OR2 enable
       drivers and removes 128 inverters (+388 cells, +39.7 um2 at
       synthesis), and the starting utilization becomes 56.79% against 56.71%
       (run ``route-17``).
     - sign-off's activity and instance power of run ``signoff-11``
       (estimates); bench 9 of 9 in both simulators, coverage and mutants
       unchanged, synthesized netlist equal to the RTL (:doc:`verification`);
       sign-off ``equiv`` and ``rtl`` on the routed netlist (runs
       ``signoff-12`` and ``signoff-13``); ``make sram-data``, no data-pin
       change at an idle SRAM over the nine bench runs, failing at the four
       energy banks on their gates stuck open (run ``sram-data-1``). Measured on release 2.1's layout (run ``gates-1``), the gates save
       3.8 uW over the workload and 7.7 uW over the steady window at the
       data pins, not 6 and 12 uW, because the written bank's pins now also
       go to the data and back on each write. They cost 1.9 and 3.7 uW
       themselves, so they pay and stay (row R8)

Release 2.2 plan review
-----------------------

The plan of release 2.2 (spare cells in the base layers) was reviewed before
the layout work by a reader who worked cases through it against the
requirements and release 2.1. Its findings are numbered on from the release
2.0 plan review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Spare flip-flops with their clock pins tied low are registers that no
       clock reaches, so sign-off's ``constrained`` would fail in both modes,
       in CI's early check and in the whole run.
     - serious
     - Each cluster's two flops are clocked through a spare gate fed from the
       ungated root of its domain, enable tied low, test enable on
       ``scan_en``. With the enable tied low the timer still held every gate
       closed and left 23 scan inputs after spare flops unconstrained (run
       ``spares-1``), so the constraints of both modes take each spare gate's
       output as unknown, which made those scan inputs constrained, and the
       flow and the own timing checks take the enables as unknown too. This
       does not clock the spare flops in sign-off's timing. The timer still
       takes the tied-low enable as a constant, so in functional mode no spare
       flop is clocked at SS, TT or FF, and in shift mode all 34 are, through
       ``scan_en`` on the gate's test enable (run ``spares-3``, row R10).
     - sign-off's early check in CI and ``constrained`` in both modes (runs
       ``spares-1``, ``signoff-15``); run ``spares-3``
   * - DR-20
     - The nearest leaf net of a spare's domain is often behind a gate that
       opens on one edge in 8 or 16, or an SRAM clock branch.
     - serious
     - The flow connects each spare gate's clock to its domain's port net
       before the tree, so the tree reaches it through clock buffers alone. A
       lockup latch behind a spare flop takes its clock ahead of the spare
       gate. ``make spare-report`` fails on a spare gate clocked through
       another gate.
     - ``make spare-report`` on the placed and routed layouts, and its planted
       gated clock in ``make spare-faults`` (CI)
   * - DR-21
     - Spare flops without scan would leave a design that uses one not fully
       scanned, and the chain checks count scan flops only.
     - serious
     - The spare flops are ``SDFHx1`` with D tied low and SE on ``scan_en``,
       stitched into their domain's chain. The 16 chains hold 574 or 575
       elements each.
     - ``make scan-shift`` through all 16 chains of the routed netlist and the
       chain counts of ``make check-targets`` (runs ``signoff-15``, CI)
   * - DR-22
     - A report that fails on any spare output that drives a net fails the
       change that the spares exist for.
     - minor
     - A change lists the spares that it takes into use (``SPARE_IN_USE``),
       and the report holds only the others to the tied state.
     - ``make spare-faults``: a spare output on a design net fails, and passes
       once that spare is listed in use
   * - DR-23
     - The utilization check took the cell area from the synthesized netlist,
       which holds no spare, so 29 clusters would still have passed.
     - minor
     - The check adds the spares' area from the placed layout. The count is
       derived from the tolerance (:doc:`specification`, Spare cells).
     - ``make check-targets`` (56.99% with the spares) and its planted excess
       of three clusters (57.01%) in ``make spare-faults``

Review of release 2.1 for release 2.2
-------------------------------------

Release 2.1 was reviewed again ahead of release 2.2, and the findings were
filed with the release 2.2 work under the numbers R6 to R9.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - The resampler's ``history`` registers see their clock 36 to 49 ps
       after the ``partial_i`` and ``partial_q`` registers that capture from
       them, the repairs put 19.49% of the cells on SLVT, and the logic power
       met its goal by 0.055 mW.
     - serious
     - In the mean the history registers are not late. The worst paths
       lose about 40 ps to the 5% derate over the tree below the point where
       the two branches part (run ``clock-1``). ``flow/clock_history.tcl``
       hangs ``history_gate`` above a delay buffer that drives it alone, so
       the history branch leads by about 35 ps, and no history path failed
       before repair on release 2.1's tree. The tree of release 2.2 has no
       such buffer, and 3 history paths fail by up to 16.4 ps there. The SLVT
       share came from the repair at global route, which resized cells all
       over the die once one endpoint lay near its aim. It now runs with the
       repair's own option that changes a few cells at a time (tool notes).
     - runs ``clock-1`` and ``signoff-15``: SLVT 7.10% of the design's
       cells, logic 10.23 mW with the spares, against the targets of 15% and
       10.40 mW
   * - R7
     - ``clk_core`` and ``clk_half`` lay 21.2 ps apart at SS against 25 ps,
       because the ``clk_half`` root pads were chosen on placement estimates.
     - serious
     - ``flow/clock_balance.tcl`` runs first in the routed ECO. It times the
       extracted routed database, takes out, adds or resizes root pads until
       the two mean insertions lie within 6 ps at both corners, and routes
       the pads' nets again. The clock report now holds the two to 12.5 ps.
     - run ``clock-2`` on release 2.1's routed database (2.9, 1.0 and 1.9 ps
       at SS, TT and FF); ``make clock-report`` of run ``signoff-15`` (2.9,
       0.0 and 0.1 ps)
   * - R8
     - What the energy banks' write-data gates cost themselves was not
       measured.
     - minor
     - ``scripts/gate_cost.py`` (``make gate-cost``, part of ``make
       signoff``) sums sign-off's power by instance of the 512 gates, their
       enable drivers and the buffers that serve only them. They cost 1.9 uW
       over the workload and 3.7 uW over the steady window, and save 3.8 and
       7.7 uW at the data pins, so they stay (row R5). On release 2.2's
       layout they cost 2.2 and 4.3 uW against the same saving.
     - run ``gates-1`` (release 2.1), run ``signoff-17`` (release 2.2), and
       ``make gate-cost`` in every ``make signoff``
   * - R9
     - Release 2.1 has no spare cells, so a fix after tape-out would need new
       base layers.
     - serious
     - 17 spare clusters of 24 cells, placed and fixed before the design's
       cells, kept from the repairs, fill and ECO steps, counted apart in every
       report (:doc:`specification`, Spare cells; :doc:`integration`, Spare
       cells).
     - ``make spare-report`` (CI, placed layout) and the routed one in ``make
       own-checks``, each planted fault in ``make spare-faults`` (CI)

Release 2.3 plan review
-----------------------

The plan of release 2.3 (the flag ``UNLOCK`` made in the metal and via layers
of release 2.2) was reviewed, and its findings are numbered on from the
release 2.2 plan review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - The register block's own cluster, ``spare_01``, is clocked by
       ``clk_reg``. Its flops would hold ``locked_prev`` and ``unlock_flag``,
       which the RTL clocks by ``clk_core``, so the event and the flag would
       cross between asynchronous clocks with no synchronizer.
     - serious
     - The two flops are those of ``spare_02``, a ``clk_core`` cluster, with
       its gate's enable tied high, and the flag's next state uses
       ``spare_02``'s logic cells. The read data of ``STATUS[11]``, the
       ``ID`` terms and their constant one use logic cells of ``spare_01``,
       which carry no clock (row R11).
     - sign-off ``crossings`` and ``slack`` in both modes on release 2.3 (run
       ``eco-4``; ``crossings`` 9 of 9 and ``slack`` 36 of 36 in both modes, run ``signoff-19``); the routed spare report with the spares in use
       (``make own-checks`` with ``SPARE_IN_USE=eco/spares_in_use.txt``,
       ``spare_report: PASS 408 spares in 17 clusters`` with the 15 in use, run ``signoff-19``)
   * - DR-25
     - An event taken from a fall of ``locked`` alone sets ``UNLOCK`` when
       ``ENABLE`` is cleared while locked and at a core reset, and neither is
       a loss of lock.
     - serious
     - The event is taken at the strobe: ``tim_strobe & locked_prev &
       ~locked``. Clearing ``ENABLE`` and the core reset both clear
       ``tim_strobe``, so ``locked_prev`` needs no reset, and a failed search
       gives its strobe with ``locked_prev`` low (:doc:`specification`,
       Release 2.3).
     - the cases of run ``bench-23``: ``ENABLE`` cleared while locked, long
       and one-cycle ``rst_core_n`` pulses while locked, and a failed search
   * - DR-26
     - The bench cannot place an ``UNLOCK`` event in the ``clk_core`` cycle
       in which a host write to ``STATUS`` takes effect, because that cycle
       depends on the register port's synchronizers. A flag whose clear wins
       over the event passes every bench run.
     - serious
     - A directed bench drives the register core of the patched sources at
       its own ports and raises the event in the write's own cycle (``make
       eco-unlock-sim``). ``make eco-unlock-sim-fault`` plants the clear
       winning, where the bench must fail at the event-wins check and its
       read-back and at no other check. Both run in CI. :doc:`verification` lists the mutant that
       survives the bench with this bench as its argument.
     - run ``unlock-sim-1`` (15 checks passed, and the planted fault failed 4
       of 15, at the event-wins check and its read-back); ``make ci``

Review of release 2.2 for release 2.3
-------------------------------------

Release 2.2 was reviewed again ahead of release 2.3, and the findings were
filed with the release 2.3 work under the numbers R10 to R12.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The integration notes, the specification and the README said that the
       spare flops are timed as clocked, because the constraints take each
       spare gate's output as unknown. Sign-off's timing of release 2.2
       clocks none of the 34 in functional mode at SS, TT or FF and all 34 in
       shift mode. The tied-low enable keeps the clock from them, not the
       gate's output.
     - minor
     - The documents now say what the timer does. An unused spare flop
       drives only the next scan input, which ``scan_en`` = 0 leaves unread,
       so the functional timing misses no path of the design, and its scan
       paths are timed in shift mode. A change that takes a gate into use
       ties its enable high, after which the timer clocks its flops, and the
       constraints of release 2.3 take ``spare_02``'s gate out of the outputs
       taken as unknown.
     - run ``spares-3`` (release 2.2); run ``eco-4``: in functional mode 2
       of 34 spare flops clocked (``register spare_02_flop_0/CLK 0 0 1 0``:
       on a macro 0, tied 0, clocked 1, ideal 0), the other 32 tied
       (``register spare_01_flop_0/CLK 0 1 0 0``), and 34 of 34 clocked in
       shift mode; run ``signoff-19``: 2 of 34 clocked in functional mode at SS, TT and FF (``spare_02_flop_0`` and ``_1``), 34 of 34 in shift mode
   * - R11
     - The register block's cluster ``spare_01`` is on ``clk_reg``, so the
       two ``clk_core`` flops of the change come from ``spare_02``, about
       31 um away, and the flag's net runs 38.4 um to ``spare_01``. No cell
       can be added, so the new paths get no hold buffer and no resizing.
     - minor
     - The flag's logic stands beside its flops in ``spare_02``, and only the
       flag itself runs to ``spare_01``. ``make eco-paths`` reports setup and
       hold of every path that the change touches and fails on a path not
       found or a negative slack. A later new layout should give the
       register core a ``clk_core`` cluster.
     - ``make eco-paths`` on the database of run ``eco-4`` (preliminary, the
       flow's timer with sign-off's parasitics and 5% OCV): all positive,
       setup +160.8 ps at SS into ``cross_rdata[11]``, worst hold +20.4 ps;
       setup at SS +163.4 ps or more, hold at FF +20.4 ps or more, ``make eco-paths`` of run ``signoff-19``
   * - R12
     - Four figures that rose from release 2.1 to 2.2 were not traced: the
       ``thresh`` to multiplier paths before repair (up to -88.5 ps), the hold
       buffers (478 to 770), the static drop (0.33% to 0.51%) and the
       ``clk_reg`` insertion.
     - minor
     - Run ``trace-1`` traced them on two clean builds: a threshold flop that
       global placement left small and the chain order then gave a long scan
       hop, a hold repair at global route that went on after its worst
       endpoint stopped moving, a group of SRAM clock feeds at a point of the
       grid with about twice the drop per microwatt, and two more ``clk_reg``
       buffer levels stacked in place. What turned global placement and why
       the tree is deeper stay open. The README lists each cause with what a
       later layout should change (Status, weak points). Release 2.3 changes no cell, so none of
       the changes applies to it.
     - run ``trace-1``

Release 3.0 plan review
-----------------------

The plan of release 3.0 (``clk_core`` at 1,125 MHz in release 2.3's outline
and pins, the same layout also signed off at 1,062.5 MHz) was reviewed, and
its findings are numbered on from the release 2.3 plan review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - Release 2.2 starts at 56.99%, 3 um2 under the utilization tolerance,
       and the outline is fixed. A register-core cluster, the two ``UNLOCK``
       flops and any pipeline stage for the faster grade would take the first
       synthesis over 57.00%.
     - serious
     - No register is added for timing. The spare count is derived again from
       release 3.0's first synthesis by the specification's rule: 5,631.5 um2
       of cells (56.90%) leave 31.2 um2, ten whole clusters, less one, nine.
       The register core's cluster is one of the nine.
     - runs ``synth-3`` and ``spares-4``; ``make check-targets`` in CI
       (56.98% with the spares); the final layout, 56.98% on the placed layout of run ``route-26`` (``make check-targets``)
   * - DR-28
     - With one design file, sign-off runs the bench, gate-level runs,
       mutants and the workload's activity at one period, so one grade's
       power is judged at the other's clock and its constraints miss its
       target. The constraints set ``clk_half``'s period by hand.
     - serious
     - The functional constraints take ``clk_core``'s period from
       ``DLSYNC_CLK_CORE_PS`` and derive ``clk_half``'s period and waveform
       and the crossing bounds from it, and stop if it is unset.
       ``design.json`` (1,125 MHz) and ``design_1062.json`` (1,062.5 MHz)
       give each configuration its period, and ``signoff/dlsync.toml`` and
       ``signoff/dlsync_1062.toml`` each set the variable in their functional
       mode.
     - runs ``signoff-21`` and ``signoff-22``: every bench run printed
       ``clk_core 0.888889 ns`` and ``clk_core 0.941177 ns`` (run
       ``bench-30``), 48.34 mW at 1,125 MHz and 47.86 mW at 1,062.5 MHz, each from its own bench activity
   * - DR-29
     - The SRAM pin paths, about -84 ps before repair at 888.9 ps by release
       2.2's figures, have no logic to pipeline.
     - serious
     - The group is read first, before repair, and apart from the others
       (``flow/sram_pin_slack.tcl``, at the tree stage and in the final
       report). It did not fail: +77.8 ps before repair and +96.5 ps in the
       flow's final report, so the SRAM places, the channel registers and
       the advance stay release 2.2's.
     - runs ``route-19`` (no SRAM path among the 12 failing before repair)
       and ``route-25``; sign-off's setup at SS of +25.3 ps over every path at 1,125 MHz (run ``signoff-21``)
   * - DR-30
     - The ``history_gate`` lead of up to 50 ps was justified by 170 ps of
       slack into the ``history`` registers at 941.2 ps, which shrinks at a
       shorter period.
     - minor
     - The tree step measures the worst setup slack into the 512 ``history``
       registers and bounds the lead by half of it, and by 50 ps at most.
     - run ``route-25``: 126.5 ps into ``history``, bound 50.0 ps, and the
       tree has no buffer that drives ``history_gate`` alone, so nothing was
       bypassed

Review of release 2.3 for release 3.0
-------------------------------------

Release 2.3 was reviewed again ahead of release 3.0. Rows R11 and R12 are the
findings of the release 2.3 review that release 2.3 could not fix, with the
fix that release 3.0's new layout makes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - (Release 2.3.) The register core had no ``clk_core`` spare cluster, so
       the ``UNLOCK`` flops came from one 31 um away.
     - minor
     - The spare plan seeds a cluster at the densest point of the register
       core's cells on ``clk_core`` (cluster 07), apart from the register
       port's on ``clk_reg``, and the spare report fails without it (planted
       fault ``core_on_register_clock``).
     - run ``spares-4``; ``make spare-report`` and ``make spare-faults`` in
       CI; the routed spare report of run ``signoff-23`` (216 spares in 9 clusters, cluster 07 ``registers_core`` on ``clk_core``)
   * - R12
     - (Release 2.3.) Four causes traced in release 2.2: a long scan hop on a
       functional output, hold repair that went on after its worst endpoint
       stopped, SRAM clock feeds bunched at a weak grid point, and a
       ``clk_reg`` tree two levels deeper.
     - minor
     - Hops over 25 um are buffered at the driving flop when the chains are
       ordered. Hold repair at global route and in the routed ECO runs in
       rounds of one pass and ends after two rounds that neither raise the
       worst hold slack nor lower the count under the margin. Each SRAM clock
       feed keeps 5 um from the others before legalizing. The tree stage
       stops if ``clk_reg`` has more than 5 buffer levels (release 2.1's).
     - run ``route-25``: 63 hops buffered; 22 hold buffers in rounds against
       220 in one call from the same tree (``make hold-rounds-compare``), 433
       in all against 770; at most three feeds within 5 um of one, against
       six within 1.3 um; ``clk_reg`` 3 to 4 levels and 175.5 ps mean at SS,
       against 6 to 7 and 229.0 ps; sign-off's worst drop is now at a ``clk_core`` leaf buffer at (182.7, 44.0) um and no longer at the SRAM feeds, 0.51% (run ``signoff-21``)
   * - R13
     - The flow's final report prints a static drop of 5.49% on VDD and 5.78%
       on VSS for release 2.3, against sign-off's 0.51%, and no document
       says why.
     - minor
     - The final report takes the timer's default activity, which grows along
       the resampler's adder chains, the slow corner's 0.63 V and the SRAMs'
       Liberty power only. ``make drop-report`` repeats its figure and then
       computes the drop with the workload's activity on the final netlist,
       the typical supply and the specification's SRAM power. Sign-off's
       ``ir`` stays the judge, and the README says why the final report's
       figure does not apply.
     - run ``ir-1`` on release 2.3; run ``ir-2`` on release 3.0: the final report 6.72% and 9.51% at 91.13 mW, ``make drop-report`` 0.64% and 0.59% at 48.36 mW, sign-off 0.51% and 0.48% at 48.34 mW
   * - R14
     - ``make signoff`` of release 2.3 draws ``doc/layout_change.png`` in
       place, and the new drawing differs from the committed one, so a clean
       sign-off leaves the checkout changed.
     - minor
     - Every picture that the layout flow draws goes under ``build/pictures/``, and only ``make doc-pictures``, which ``make signoff`` never calls, copies pictures into ``doc/``.
     - ``git status`` in the clean clone after run ``signoff-23`` (61.3 minutes of ``make signoff``) showed no change

Findings against release 3.0
----------------------------

Two findings against release 3.0 came in after its release, one on the RTL
and one on the documents. Release 3.1 fixes both.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - ``clk_reg`` at 250 MHz, the stream idle: a write to ``DELAY`` with
       ``reg_req`` held 60 cycles past ``reg_ack``, and ``rst_core_n`` low for
       120 ns from two cycles after the acknowledge. ``reg_ack`` stayed high
       through the reset, the held write was not carried out again, and
       ``DELAY`` read 0. The port cleared ``reg_ack`` only on its own reset,
       against the interface's Register port and Resets.
     - major
     - The port drops ``reg_ack`` while it holds the crossing for a reset of
       either side, so a request still high afterwards starts again. The
       core side already cleared its completion on the port's reset. ``ID``
       0x444C_5306, new layout (release 3.1).
     - run ``regport-sim-1`` (``make regport-sim`` and
       ``make regport-sim-fault`` in CI, 181 checks at each grade, 87 wrong
       on the release 3.0 behaviour); runs ``signoff-26`` to ``signoff-28``
   * - R16
     - Fourteen outcomes that the interface, the specification and the
       integration notes left open or stated against each other or against
       the RTL: among them the acknowledge of an access completed just before
       a core reset, the first strobe's sequence number, T and the alignment
       while ``ENABLE`` is low, the count of track misses over a
       ``rst_dfe_n`` restart, the time at which ``RANGE`` is set, and the
       shortest reset pulse.
     - minor
     - Each closed in the sentence or table where a reader looks for it, as
       the RTL does it. Where the proposed wording did not match the RTL it
       follows the RTL: ``RANGE`` is set two ``clk_core`` cycles after its
       strobe, transfers in flight when a core reset takes hold are lost and
       none leaves after it, and a reset pulse shorter than two cycles of its
       clock is taken whole or missed. The acknowledge after a core reset is
       bounded by three ``clk_reg`` cycles from the structure of the
       synchronizers.
     - the register block bench of run ``regport-sim-1`` checks the bound
       (``reg_ack`` low from the fourth ``clk_reg`` edge after the fall); the
       other closings are read from the RTL and not simulated apart

Findings against release 3.1
----------------------------

One finding against release 3.1 came in after its release, on the RTL.
Release 3.2 fixes it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - ``clk_reg`` at 250 MHz, the stream idle: a write of ``MEM_SEL``
       acknowledged at cycle 5, ``rst_core_n`` low from cycle 4.85 for
       32.5 ns, ``reg_ack`` low at cycle 8, ``reg_req`` lowered at cycle 15
       and ``reg_ack`` seen low at 16, then a read of ``WINDOW`` raised at
       cycle 17. ``reg_ack`` rose at cycle 19 with the ``ID`` value: the port
       had started the held write again when its hold ended and acknowledged
       it after ``reg_req`` had fallen. After a port reset ``reg_ack`` rose
       with no request at all. Against the interface's Register port (the
       four-phase handshake).
     - major
     - The port acknowledges, and loads ``reg_rdata``, only for a request
       that has stayed high since its access started, so ``reg_ack`` never
       rises while ``reg_req`` is low, and starts no request already
       lowered. The interface states what the host sees across a reset.
       ``ID`` 0x444C_5307, new layout (release 3.2).
     - run ``regport-sim-2`` (``make regport-sim`` and ``make
       regport-sim-drop-fault`` in CI): the drop sweep and the two directed
       cases at both grades, 443 checks, 23 wrong on the release 3.1 port;
       runs ``signoff-29``, ``signoff-30`` and ``signoff-34``
