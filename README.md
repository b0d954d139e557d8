# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Floorplan of the routed layout](doc/layout_floorplan.png)

*The routed block of release 2.1 (run `signoff-13`), drawn by `make
layout-floorplan-picture`: the SRAMs labelled by unit and instance, the cells coloured by
unit and each pin group bracketed with its pin count. A cell whose flat name from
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

`make signoff` on a clean checkout of main builds release 2.1 from the RTL to the GDS,
runs sign-off (`signoff/dlsync.toml`), the project's own checks on the same layout and
parasitics, sign-off's power over the workload's steady window
(`signoff/dlsync_steady.toml`, `make power-window`) and the hand-off views into
`build/views/`. Earlier releases are rebuilt from their commits: check out `31113fa` and
run `make signoff` for 2.0, `4bd50b6` for 1.0, or `c8cc43f` for 1.1, which rebuilds 1.0
and makes the 1.1 ECO on it. The ECO stage, patches and configuration of 1.1 stay at
that commit, because they start from the 1.0 database, which main no longer builds.

## Targets and results

The figures of release 2.1 come from run `signoff-13` (`make signoff` on a clean
checkout of commit `0e50635`, 8 threads) unless a row names another run, and those of
release 2.0 from run `signoff-11`. Figures marked *estimate* rest on the SRAMs'
abstract, typical-only views (timing, power and the SRAMs' share of the IR drop).

| Target | Limit | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | 983.04 | bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | 25 to 26 | every bench run, which fails past 30 |
| Every pin where release 1.1 has it | all 344 signal pins, pin order, outline | 0 changes in pins, pin order, outline and SRAM places | 178 of 346 LEF pins moved | sign-off `frozen`; LEF against 1.1's (run `signoff-13`) |
| Setup at SS with 5% OCV, both modes, clock gating checks included | met | +46.3 ps (func), +4,301.3 ps (shift), estimate | +28.2 ps (func), +4,485.1 ps (shift), estimate | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +31.1, +16.1, +8.3 ps, estimate | +30.1, +17.2, +10.8 ps, estimate | sign-off `slack` |
| Hold-buffer area | under 10% of cell area | 0.58% (478 buffers, 0.17% on scan inputs, 0.08% at SRAM inputs) | 0.52% (419 buffers) | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 62.2 ps worst (`clk_core` at SS), estimate | 68.8 ps, estimate | `make clock-report` |
| SRAM clock advance over the mean flop | about 61 ps at SS, at least 27 ps at FF | 53.6 to 63.7 ps at SS, 30.0 to 39.4 ps at FF, estimate | 54.5 to 68.6 ps at SS, 28.3 to 37.0 ps at FF | flow's routed report |
| Every SRAM clock pin through its own gate | 11 of 11 | 11 of 11 | 11 of 11 | `make sram-clocks` |
| Every clock gate's test enable on `scan_en` | all | all 122 (57 of the RTL, 65 of synthesis) | all 122 | `make sram-clocks` |
| Insertion delay | at most 350 ps | 324.2 ps worst (`clk_half` at SS) | 308.1 ps | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps | 21.2 ps worst (SS) | 10.8 ps | `make clock-report` |
| SLVT share | at most 35% of cells | 19.49% | 12.94% | `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.79%, 1.400 | 56.71%, 1.400 | `make check-targets` |
| Die area at RTL freeze | at most 34,426 um2 | 34,425.6 um2 | the same | sign-off `goals` |
| Static IR drop | 3% per rail, 1.5% of it in the block | 0.33% worst rail, estimate | 0.37%, estimate | sign-off `ir` |
| Signal and power layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power on M1, M2 (rails), M5 to M7 (straps), M8 and M9 (mesh and pins) | the same | sign-off `routing`, `flow/pdn.tcl` |
| Power at the workload | at most 50.0 mW | 47.59 mW, estimate | 47.47 mW, estimate | sign-off `power`, goal |
| Logic power (power less the SRAMs') | at most 10.5 mW | 10.445 mW, estimate | 10.32 mW, estimate | sign-off goal |
| Power over the steady window | at least 30% below release 1.1 (58.8 mW) | 53.96 mW (35.8% below; run `steady-4`, part of `signoff-13`), estimate | 53.70 mW (36.1% below), estimate | `make power-window` |
| Mutants caught | 85% overall, 70% control | 93%, 85% | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 98.66%, 97.32% | 98.66%, 97.32% | sign-off `coverage` |
| Cells | about 50,000 placed | 39,494 placed (`TAPS` = 64, the largest) | 38,800 | sign-off `placement` |
| DRC, LVS | clean | clean (DRC on 71 of 352 windows) | clean (DRC on 71 of 352 windows) | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed | passed | `make scan-shift` |
| No unknown control output after reset | none | none | none | `make xprop` |
| `scan_out` outside test mode | 0 | 0 in all 800 cycles watched, while the chains shift | the same | `make xprop` |
| Data-pin changes at an idle SRAM (write data held between accesses, energy banks' data gated) | none | none at any of the 11 SRAMs over the nine bench runs of the RTL (run `sram-data-1`) | 862 to 873 edges at each energy bank, none elsewhere (same monitor on 2.0's RTL, run `sram-data-1`) | `make sram-data` |

The power split, with each SRAM's share of the `clk_core` edges on which its clock pin
toggled, is in `runs/signoff-13.rst`, with release 2.1 beside 2.0 and 1.1. Every power
figure is an estimate.

The M7 straps carry power because M6 and M8 both run horizontally and must be joined,
and M7 allows no landing as wide as an M9 strap. They take 14.2% of the M7 tracks
(specification, Clock trees, power and hold).

## Status

Release 2.1 is commit `0e50635`. `make signoff` from a clean checkout of it gave
`SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels` (run
`signoff-13`), with every own check, the steady-window power goal and the views passed,
and `signoff run signoff/dlsync.toml --release` on that build gave `SIGNOFF PASS dlsync:
31 passed` at the release bars (run `release-5`), so release 2.1 is signed off. Its
layout is the one recorded in run `signoff-12` (`--record`, SIGNOFF PASS), laid out in
run `route-17`. On a machine that replaced the one of those runs, `make signoff` from a
clean checkout of `313940c`, with an empty build folder, gave the same verdict and
figures (run `signoff-14`, record 21 of 21). Every signal pin stands where release 1.1 has it: sign-off's frozen check
found 0 changes in pins, pin order, outline and SRAM places against the start written
from the pin table, and the PIN sections of the LEF view equal release 1.1's (run
`signoff-13`). Releases 1.0 (`4bd50b6`), 1.1 (`c8cc43f`) and 2.0 (`31113fa`) stay
signed off (runs `signoff-5`, `release-1`, `signoff-7`, `release-2`, `signoff-11`,
`release-4`). CI (`.ci/run` on a clean clone with an empty HOME) passed on commit
`a09f9d0` in 8 minutes on the replaced machine, with the SRAM data-pin check and its
planted fault and the pin checks on planted faults; the commits after `0e50635` change
documents, run records, the tool notes and these project checks only, not the RTL,
constraints or layout scripts.

Closed: every target in the table above and every sign-off check. `signoff/pending` is
empty. What is not judged or only partly judged is listed under weak points, each with
its reason.

RTL freeze of release 2.1: the RTL is frozen at commit `2a1509e`, which gates the energy
banks' write data; coverage and mutants ran on it in run `signoff-12`. The outline at 56%
utilization and aspect 1.4 is a die of 218.70 x 157.41 um (34,425.6 um2) with a core of
214.38 x 153.09 um (32,819.4 um2), kept in `flow/outline.mk` and held by the die-area
goal of the limits and by the frozen check. It was set at the RTL freeze of release 1.0
and stays, so the starting utilization of release 2.1's netlist is 56.79%, within the
target's tolerance of one point.

How the pins and the logic goal were met together: with 1.1's pins the resampler's
multiplier paths failed by up to 88 ps after the tree, each launched by a scan flop of
drive 1 that the flow barred from repair, so the repairs moved the cones behind it to
SLVT (26.9% of the cells, logic 10.75 mW, run `route-13`, which also showed that the
thread count of run `route-12` made no difference). The repairs may now size scan flops,
though not move them to SLVT (runs `route-14` to `route-17`, `runs/route-13.rst` for the
paths).

Weak points:

- The locked bench cannot see a fault that only clocks an SRAM on more edges, makes
  the resampler refill its history more often, or leaves an energy bank's write-data
  gate open, because no value at a port changes.
  `make sram-clocks` checks the clock gates' structure, `make sram-data` the write-data
  gates, and the power figures show the rest. `doc/verification.rst` lists these faults and maps the five surviving mutants
  (8, 29, 99, 101, 105, the same mutations as 1.1's 8, 30, 100, 102, 106) to the
  arguments of `tb/README.rst`.
- The logic power meets its goal by 0.055 mW (10.445 against 10.5 mW, an estimate).
  The layouts of this release that met it came to 10.43 to 10.45 mW (runs `route-14`,
  `route-16`, `route-17`), and earlier layouts that differed only in a repair call or
  in the pin positions gave figures 0.2 to 0.4 mW apart (runs `route-8`, `route-12`),
  so a later layout change can take it over the goal. Layouts of equal sources at 8
  threads repeat it exactly.
- `clk_core` and `clk_half` lie 21.2 ps apart at SS against at most 25 ps
  (`runs/signoff-12.rst`). The root pad of `clk_half` is chosen on placement
  estimates, and the routed layout moved the two apart.
- The energy banks' write-data gates are watched on the RTL only (`make sram-data`, run
  `sram-data-1`). That synthesis and the layout keep them rests on the equivalence checks,
  since sign-off's power report charges no power on SRAM data pins.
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
sign-off's early checks on the placed DEF, and the floorplan and scan target check. `make signoff` builds release 2.1 from a clean
checkout and runs everything named under Releases. The hand-off views are in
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
| `tests/` | generated bench cases, model checks, scan and four-state netlist benches, the SRAM data-pin monitor and its planted fault, bad inputs of the own checks and the pin checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, SRAM placement, the pin table of release 1.1 and its placement, power grid, scan, clock tree with the SRAM clock branches, routed ECO, views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations (the release and the steady window), their shared settings, locked limits, pending list |
| `scripts/` | the project's own checks of targets that sign-off does not measure, the pin table, the LEF pin comparison, the grouping of failing paths before repair, and the power split |
| `runs/` | table and records of the runs |
