# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Floorplan of the routed layout](doc/layout_floorplan.png)

*The routed block of release 2.2 (run `signoff-17`), drawn by `make
layout-floorplan-picture`: the SRAMs labelled by unit and instance, the cells coloured by
unit, the 17 spare clusters in pink, and each pin group bracketed with its pin count. A cell whose flat name from
synthesis carries no unit takes, in rounds, the unit that most of its neighbours on
shared signal nets have (scan pins left out), and one that drives a clock net counts as
clock tree. The routed wires are in `doc/layout_routed.png`.*

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.0 | `4bd50b6` | `signoff-5`, `release-1` | first release |
| 1.1 | `c8cc43f` | `signoff-7`, `release-2` | `scan_out` is 0 while `scan_mode` is low and `ID` reads 0x444C_5302, by an ECO on the routed 1.0 database. The bench fails a late strobe and a low sustained rate itself. The shift models time `scan_en`, and both delivered constraint files are plain SDC. |
| 2.0 | `31113fa` | `signoff-11`, `release-4` | A new layout in the same outline. Each SRAM is clocked through its own clock gate, opened by the registered `ce` of the access, the resampler reads one time sample per time sample in steady state, and every SRAM's address and write enable, and the write data of all but the energy banks, hold between accesses. Synthesis gates the clocks of 367 register bits that load under an enable. The change of 1.1 is in the RTL and the scan insertion, and `ID` reads 0x444C_5303. Power at the workload falls from 78.5 to 47.47 mW (estimate). A first cut at `69cfeb0` (runs `signoff-9`, `release-3`) missed the logic power goal and was not signed off. |
| 2.1 | `0e50635` | `signoff-13`, `release-5` | Release 2.0's RTL and power in a new layout whose every pin stands exactly where release 1.1's does, placed from a pin table taken from 1.1's rebuilt routed DEF and held by sign-off's frozen check. The repairs may size scan flops, which kept the logic power within its goal with 1.1's pins. Each energy bank takes the shared write data through a gate of its own `ce` and `we`, so an idle bank's data pins stay still. `ID` stays 0x444C_5303. Release 2.1 replaces 2.0's LEF. |
| 2.2 | `42407f1` | `signoff-17`, `release-7` | Release 2.1's RTL and pins in a new layout with 17 spare clusters in the base layers (408 cells: logic gates, ties and two scan flops behind a clock gate each), placed and fixed before the design's cells, so that a later change of a few gates and flops needs new metal and via layers only. The setup repairs change a few cells at a time, which takes the SLVT share from 19.49% to 7.10% and the logic power from 10.445 to 10.23 mW with the spares, and a step on the routed layout balances `clk_half` against `clk_core` (2.9 ps at SS, from 21.2). `ID` stays 0x444C_5303, and the pins and LEF PIN sections are release 1.1's. |

`make signoff` on a clean checkout of main builds release 2.2 from the RTL to the GDS,
runs sign-off (`signoff/dlsync.toml`), the project's own checks on the same layout and
parasitics, sign-off's power over the workload's steady window
(`signoff/dlsync_steady.toml`, `make power-window`), the cost of the energy banks'
write-data gates (`make gate-cost`) and the hand-off views into `build/views/`. Earlier
releases are rebuilt from their commits: check out `0e50635` and run `make signoff` for
2.1, `31113fa` for 2.0, `4bd50b6` for 1.0, or `c8cc43f` for 1.1, which rebuilds 1.0
and makes the 1.1 ECO on it. The ECO stage, patches and configuration of 1.1 stay at
that commit, because they start from the 1.0 database, which main no longer builds.

## Targets and results

The figures of release 2.2 come from run `signoff-17` (`make signoff` on a clean
checkout of commit `42407f1`, 8 threads) unless a row names another run, and those of
release 2.1 from run `signoff-13`. Figures marked *estimate* rest on the SRAMs'
abstract, typical-only views (timing, power and the SRAMs' share of the IR drop).

| Target | Limit | Release 2.2 | Release 2.1 | Source |
|---|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | 983.04 | bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | 25 to 26 | every bench run, which fails past 30 |
| Every pin where release 1.1 has it | all 344 signal pins, pin order, outline | 0 changes in pins, pin order, outline and SRAM places; all 346 LEF PIN sections equal 1.1's | the same | sign-off `frozen`; `scripts/lef_pins.py` |
| Setup at SS with 5% OCV, both modes, clock gating checks included | met | +33.6 ps (func), +4,392.7 ps (shift), estimate | +46.3 ps (func), +4,301.3 ps (shift), estimate | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +31.4, +15.5, +8.2 ps, estimate | +31.1, +16.1, +8.3 ps, estimate | sign-off `slack` |
| Hold-buffer area | under 10% of cell area | 0.92% (770 buffers, 0.35% on scan inputs, 0.20% at SRAM inputs) | 0.58% (478 buffers) | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 64.0 ps worst (`clk_core` at SS), estimate | 62.2 ps, estimate | `make clock-report` |
| SRAM clock advance over the mean flop | about 61 ps at SS, at least 27 ps at FF | 56.3 to 63.0 ps at SS, 30.2 to 39.1 ps at FF, estimate | 53.6 to 63.7 ps at SS, 30.0 to 39.4 ps at FF | flow's routed report |
| Every SRAM clock pin through its own gate | 11 of 11 | 11 of 11 | 11 of 11 | `make sram-clocks` |
| Every clock gate's test enable on `scan_en` | all | all 139 (57 of the RTL, 65 of synthesis, 17 spare) | all 122 | `make sram-clocks` |
| Insertion delay | at most 350 ps | 323.0 ps worst (`clk_core` at SS) | 324.2 ps | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps; this release within 12.5 ps at SS, TT and FF | 2.9, 0.0, 0.1 ps | 21.2, 18.8, 16.0 ps | `make clock-report` |
| SLVT share | at most 35% of cells; this release at most 15% | 7.10% of the design's cells | 19.49% | `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.99% with the spares (56.84% synthesized, 0.15% spare), 1.400 | 56.79% (run `route-17`), 1.400 | `make check-targets` |
| Die area at RTL freeze | at most 34,426 um2 | 34,425.6 um2 | the same | sign-off `goals` |
| Static IR drop | 3% per rail, 1.5% of it in the block | 0.51% worst rail, estimate | 0.33%, estimate | sign-off `ir` |
| Signal and power layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power on M1, M2 (rails), M5 to M7 (straps), M8 and M9 (mesh and pins) | the same | sign-off `routing`, `flow/pdn.tcl` |
| Power at the workload | at most 50.0 mW | 47.38 mW, estimate | 47.59 mW, estimate | sign-off `power`, goal |
| Logic power (power less the SRAMs') | at most 10.5 mW; this release at most 10.40 mW with the spares | 10.233 mW, estimate, of it 0.005 mW in the spares | 10.445 mW, estimate | sign-off goal |
| Power over the steady window | at least 30% below release 1.1 (58.8 mW) | 53.50 mW (36.3% below; run `steady-5`, part of `signoff-17`), estimate | 53.96 mW (35.8% below; run `steady-4`, part of `signoff-13`), estimate | `make power-window` |
| Energy banks' write-data gates | save more than they cost | cost 2.2 uW, save 3.8 uW over the workload; cost 4.3 uW, save 7.7 uW over the steady window | cost 1.9 and 3.7 uW, save 3.8 and 7.7 uW (run `gates-1`) | `make gate-cost` |
| Mutants caught | 85% overall, 70% control | 93%, 85% | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 98.66%, 97.32% | 98.66%, 97.32% | sign-off `coverage` |
| Cells | about 50,000 placed | 40,391 placed and 408 spare (`TAPS` = 64, the largest) | 39,494 | sign-off `placement`, `make vt-share` |
| Spare cells | clusters in every unit's region, every cell near one | 17 clusters of 24 cells in 7 units, every cell within 32.5 um of one (bound 35 um) | none | `make spare-report` |
| DRC, LVS | clean | clean (DRC on 71 of 352 windows) | clean (DRC on 71 of 352 windows) | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed, 574 or 575 elements a chain with the spare flops | passed | `make scan-shift` |
| No unknown control output after reset | none | none | none | `make xprop` |
| `scan_out` outside test mode | 0 | 0 in all 800 cycles watched, while the chains shift | the same | `make xprop` |
| Data-pin changes at an idle SRAM (write data held between accesses, energy banks' data gated) | none | none at any of the 11 SRAMs over the nine bench runs of the RTL (run `sram-data-1`) | the same RTL | `make sram-data` |

The power split, with each SRAM's share of the `clk_core` edges on which its clock pin
toggled, is in `runs/signoff-17.rst`, with release 2.2 beside 2.1 and 1.1. Every power
figure is an estimate.

The M7 straps carry power because M6 and M8 both run horizontally and must be joined,
and M7 allows no landing as wide as an M9 strap. They take 14.2% of the M7 tracks
(specification, Clock trees, power and hold).

## Status

Release 2.2 is commit `42407f1`. `make signoff` from a clean checkout of it gave `SIGNOFF
PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels` (run `signoff-17`), with
every own check, the steady-window power goal, the gate cost and the views passed, and
`signoff run signoff/dlsync.toml --release` on that build gave `SIGNOFF PASS dlsync: 31
passed; not applicable: antenna, rebuilt, levels` at the release bars (run `release-7`),
so release 2.2 is signed off. Its layout is the one recorded in run `signoff-15`
(`--record`, SIGNOFF PASS), laid out in run `route-18`, and both clean builds reproduced
its routed DEF and netlist byte for byte. A first clean build of commit `39fb6ce` (run
`signoff-16`) passed sign-off and the release bars (run `release-6`), but `make gate-cost`
stopped there on the spare tie cells, which the netlist writes with no connection, so
commit `42407f1` mended the script and run `signoff-17` built the release again. Every
signal pin stands where release 1.1 has it: sign-off's frozen check found 0 changes in
pins, pin order, outline and SRAM places against the start written from the pin table, and
the 346 PIN sections of the LEF view equal those of release 2.1 (run `signoff-14`), which
equal release 1.1's (run `signoff-13`). Releases 1.0 (`4bd50b6`), 1.1 (`c8cc43f`), 2.0
(`31113fa`) and 2.1 (`0e50635`) stay signed off (runs `signoff-5`, `release-1`,
`signoff-7`, `release-2`, `signoff-11`, `release-4`, `signoff-13`, `release-5`). CI
(`.ci/run` on a clean clone with an empty HOME) passed on commit `04fedd9` in 9 minutes,
with the spare report on the placed layout and its planted faults; the commits after
`42407f1` change documents and run records only.

Closed: every target in the table above, the targets of this release (SLVT at most 15%,
logic power at most 10.40 mW with the spares, `clk_core` and `clk_half` within 12.5 ps
at SS, TT and FF) and every sign-off check. `signoff/pending` is empty. What is not
judged or only partly judged is listed under weak points, each with its reason.

The RTL of release 2.2 is release 2.1's, frozen at commit `2a1509e`; coverage and
mutants ran on it again in run `signoff-15`. The energy banks' write-data gates stay,
because they save more than they cost (run `gates-1`). The outline at 56% utilization
and aspect 1.4 is a die of 218.70 x 157.41 um (34,425.6 um2) with a core of 214.38 x
153.09 um (32,819.4 um2), kept in `flow/outline.mk` and held by the die-area goal of
the limits and by the frozen check. The check of the starting utilization reads 56.84%
for the synthesized netlist of this machine, where run `route-17` read 56.79%, and
56.99% with the spares, within the target's tolerance of one point.

Spare cells: 17 clusters of 24 cells (four NAND2, four NOR2, four inverters, two
buffers, two AOI22, two OAI22, one XOR2, TIELO, TIEHI, two `SDFHx1` behind one `ICGx1`)
stand where `flow/spares.csv` puts them, at least one in each unit's region. The count is
what the utilization tolerance leaves, less one cluster (specification, Spare cells),
and `doc/integration.rst` (Spare cells) says how a metal-only change takes one into use.
`make spare-report` checks them on the placed layout in CI and on the routed one in the
own checks, and `make spare-faults` shows each of its checks failing on a planted fault.

How the thin margins of release 2.1 were fixed: the SLVT share came from the setup repair
at global route, which resized cells all over the die once one endpoint lay near its aim.
It now changes a few cells at a time (tool notes), and the SLVT share fell from 19.49% to
7.10% (runs `clock-1`, `route-18`). The history registers were not late in the mean,
their worst paths lost about 40 ps to the derate over the unshared tree, and a step
after the tree hangs `history_gate` above a delay buffer that drives it alone (run
`clock-1`). Release 2.2's tree has no such buffer. The `clk_half` root pads, chosen on
placement estimates, are now balanced on the extracted routed layout ahead of the routed
ECO (runs `clock-2`, `route-18`).

Weak points:

- The locked bench cannot see a fault that only clocks an SRAM on more edges, makes
  the resampler refill its history more often, or leaves an energy bank's write-data
  gate open, because no value at a port changes.
  `make sram-clocks` checks the clock gates' structure, `make sram-data` the write-data
  gates, and the power figures show the rest. `doc/verification.rst` lists these faults and maps the five surviving mutants
  (8, 29, 99, 101, 105, the same mutations as 1.1's 8, 30, 100, 102, 106) to the
  arguments of `tb/README.rst`.
- The spare flops are timed as clocked because the constraints take their gates'
  outputs as unknown, and the flow and the own timing checks also take the gates'
  enables as unknown, since OpenROAD's timer held the tied-low gates closed despite the
  constraints (run `spares-1`). Sign-off's `equiv` and `rtl` compare the spare flops
  with their gates held open (run `spares-2`), so a change that uses a spare gate must
  take it out of that hold, or the check would hide its new enable.
- The spare report bounds the distance from a cell to its nearest cluster (35 um), but
  does not judge whether a metal change can reach a spare without a detour through
  crowded tracks.
- In release 2.2's layout 26 paths from the register block's `thresh` register to the
  controller's multiplier failed by up to 88.5 ps before repair, a group that release
  2.1 did not have. The repair closed them with 13 cells moved to SLVT, and what moved
  the multiplier 57 um north was not traced (run `route-18`).
- Hold buffers rose from 478 to 770 (0.92% of the cell area, limit 10%), and the static
  drop from 0.33% to 0.51% of the supply (limit 1.5% in the block). Neither rise was
  traced (run `signoff-15`). The `clk_reg` tree is about 48 ps longer than in release
  2.1, which moves the `reg_*` port arcs of the views (integration notes, Release 2.2),
  and its cause was not traced either.
- The energy banks' write-data gates are watched on the RTL only (`make sram-data`, run
  `sram-data-1`). That synthesis and the layout keep them rests on the equivalence checks,
  since sign-off's power report charges no power on SRAM data pins. Their cost was
  measured on release 2.1's layout (run `gates-1`), and `make gate-cost` measures it in
  every `make signoff`.
- The scan shift bench of the final netlist does not fail when a register clock gate
  from synthesis keeps its test enable tied low: with that fault planted on
  `clockgate$_1` all 16 chains still shifted. `make own-checks-faults` keeps the case
  as a listed miss (28 of 29 pass), and `make sram-clocks` catches the fault in the
  layout instead, since it requires every clock gate's test enable to come from
  `scan_en` (`doc/verification.rst`).
- Global routing holds back a tenth of M6 instead of a fifth, because M6 is the only
  horizontal layer over the SRAMs. With a fifth, one-track overflows came out over the
  delay buffer's two-SRAM blocks (run `route-7`).
- The strobe latency check leaves the specification's margin of four cycles, and the
  rate check's rounding has 0.14 ns of margin on the east port's stray of 1.743 ns
  (`tb/README.rst`).
- The planted input stall also corrupts values, so sign-off's bench item alone would
  fail on it. Two more fault entries require the checks' own messages.
- The cell count stays near 40,000 with `TAPS` at its largest value.
- The DRC deck runs on 71 of the die's 352 windows, as sign-off draws them.
- The shift constraints keep the asynchronous crossings false in a capture cycle, so
  their hold is not timed there (integration notes, Scan shift models).
- The SRAM figures are estimates from typical-only abstract views, and their power
  includes 35.0 mW that the limits assume for the drop analysis.

The design is one flat level, so there is no hierarchy to time flat. Hold at TT has no
script of the project's own, because sign-off's slack check times TT in both modes. The
hold report of `make views` gives the TT figures too.

## Using it

The tools that the project needs are the `signoff` command, which is the project's
sign-off, Verilator, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, KLayout,
Python 3 with NumPy and pytest, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the model's checks, the SRAM data-pin check over the nine bench runs of the RTL and
its planted fault (`make sram-data sram-data-faults`), `signoff run --only lock,design,bench,coverage,mutants`, the
flow through placement with its checks and the equivalence of the synthesized and the
placed netlist with the RTL, the pin checks on planted faults (`make pin-faults`),
sign-off's early checks on the placed DEF, the floorplan and scan target check, and the
spare report on the placed layout with its planted faults (`make spare-report
spare-faults`), and the GDS layer comparison on faults planted in a small synthetic
layout (`make gds-layers-faults`, with `PYTHON_EXE` naming a Python that has the klayout
module). `make signoff` builds release 2.2 from a clean checkout and runs
everything named under Releases. The hand-off views are in
`build/views/` (`make views`): GDS, LEF, Liberty of both modes at SS, TT and FF,
netlist, SPEF, plain SDC of both modes, and the hold report. `make help` lists the other
targets, and `doc/integration.rst` explains the views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification notes, integration notes, layout pictures |
| `model/` | bit-exact reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and simulation models, locked to those of release 1.1 |
| `tests/` | generated bench cases, model checks, scan and four-state netlist benches, the SRAM data-pin monitor and its planted fault, bad inputs of the own checks and the pin checks, the planted spare faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, SRAM placement, the pin table of release 1.1 and its placement, power grid, the spare plan and its placement, scan, clock tree with the SRAM clock branches, the `clk_half` balance, routed ECO, views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations (the release and the steady window), their shared settings, locked limits, pending list |
| `scripts/` | the project's own checks of targets that sign-off does not measure, the pin table, the spare plan and report, the LEF pin comparison, the grouping of failing paths before repair, the power split and the write-data gates' cost |
| `runs/` | table and records of the runs |
