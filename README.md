# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Floorplan of the routed layout](doc/layout_floorplan.png)

*The routed block of release 2.0 (run `signoff-11`), drawn by `make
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

`make signoff` on a clean checkout of main builds release 2.0 from the RTL to the GDS,
runs sign-off (`signoff/dlsync.toml`), the project's own checks on the same layout and
parasitics, sign-off's power over the workload's steady window
(`signoff/dlsync_steady.toml`, `make power-window`) and the hand-off views into
`build/views/`. Releases 1.0 and 1.1 are rebuilt from their commits: check out `4bd50b6`
and run `make signoff` for 1.0, or check out `c8cc43f` and run `make signoff`, which
rebuilds 1.0 and makes the 1.1 ECO on it, for 1.1. The ECO stage, patches and
configuration of 1.1 stay at that commit, because they start from the 1.0 database,
which main no longer builds.

## Targets and results

The figures of release 2.0 come from run `signoff-11` (`make signoff` on a clean
checkout of commit `31113fa`, 8 threads) unless a row names another run, and those of release 1.1 from run
`eco-3` (commit `d4987b3`), which `signoff-7` reproduced. Figures marked *estimate*
rest on the SRAMs' abstract, typical-only views (timing, power and the SRAMs' share of
the IR drop).

| Target | Limit | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | 983.04 | bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | 25 to 26 | every bench run, which fails past 30 |
| Setup at SS with 5% OCV, both modes, clock gating checks included | met | +28.2 ps (func), +4,485.1 ps (shift), estimate | +28.7 ps (func), +4,479.4 ps (shift), estimate | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +30.1, +17.2, +10.8 ps, estimate | +25.0, +15.3, +8.1 ps, estimate | sign-off `slack` |
| Hold-buffer area | under 10% of cell area | 0.52% (419 buffers, 0.19% on scan inputs, 0.09% at SRAM inputs) | 0.41% (325 buffers) | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 68.8 ps worst (`clk_core` at SS), estimate | 70.1 ps, estimate | `make clock-report` |
| SRAM clock advance over the mean flop | about 61 ps at SS, at least 27 ps at FF | 54.5 to 68.6 ps at SS, 28.3 to 37.0 ps at FF, estimate | 59.5 ps at SS | flow's routed report (run `signoff-11`) |
| Every SRAM clock pin through its own gate | 11 of 11 | 11 of 11 | not gated | `make sram-clocks` |
| Every clock gate's test enable on `scan_en` | all | all 122 (57 of the RTL, 65 of synthesis) | not checked | `make sram-clocks` (run `signoff-11`) |
| Insertion delay | at most 350 ps | 308.1 ps worst (`clk_half` at SS) | 255.4 ps | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps | 10.8 ps worst (TT) | 5.9 ps | `make clock-report` |
| SLVT share | at most 35% of cells | 12.94% | 9.83% | `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.71%, 1.400 | 56.00%, 1.400 | `make check-targets` (run `route-11`, the same layout) |
| Die area at RTL freeze | at most 34,426 um2 | 34,425.6 um2 | the same | sign-off `goals` |
| Static IR drop | 3% per rail, 1.5% of it in the block | 0.37% worst rail, estimate | VDD 0.91%, VSS 0.89%, estimate | sign-off `ir` |
| Signal and power layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power on M1, M2 (rails), M5 to M7 (straps), M8 and M9 (mesh and pins) | the same | sign-off `routing`, `flow/pdn.tcl` |
| Power at the workload | at most 50.0 mW (release 2.0) | 47.47 mW, estimate | 78.54 mW, estimate | sign-off `power`, goal |
| Logic power (power less the SRAMs') | at most 10.5 mW (release 2.0) | 10.32 mW, estimate | 10.50 mW, estimate | sign-off goal |
| Power over the steady window | at least 30% below release 1.1 (58.8 mW) | 53.70 mW (36.1% below; run `steady-3`, part of `signoff-11`), estimate | 84.00 mW (run `steady-1`), estimate | `make power-window` |
| Mutants caught | 85% overall, 70% control | 93%, 85% | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 98.66%, 97.32% | 98.6%, 97.2% | sign-off `coverage` (runs `sources-2`, `signoff-11`) |
| Cells | about 50,000 placed | 38,800 placed (`TAPS` = 64, the largest) | 37,384 | sign-off `placement` |
| DRC, LVS | clean | clean (DRC on 71 of 352 windows) | clean (DRC on 71 of 352 windows) | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed | passed | `make scan-shift` |
| No unknown control output after reset | none | none | none | `make xprop` |
| `scan_out` outside test mode | 0 | 0 in all 800 cycles watched, while the chains shift | 0 (with `+scan_out_zero`) | `make xprop` |

The power split, with each SRAM's share of the `clk_core` edges on which its clock pin
toggled, is in `runs/signoff-11.rst` against release 1.1's. Every power figure is an
estimate.

The M7 straps carry power because M6 and M8 both run horizontally and must be joined,
and M7 allows no landing as wide as an M9 strap. They take 14.2% of the M7 tracks
(specification, Clock trees, power and hold).

## Status

Release 2.0 is commit `31113fa`. `make signoff` from a clean checkout of it gave
`SIGNOFF PASS dlsync: 30 passed; not applicable: frozen, antenna, rebuilt, levels`
(run `signoff-11`), with every own check, the steady-window power goal and the views
passed, and `signoff run signoff/dlsync.toml --release` on that build gave `SIGNOFF
PASS dlsync: 30 passed` at the release bars (run `release-4`), so release 2.0 is
signed off. Its layout is the one recorded
in run `signoff-10` (`--record`, SIGNOFF PASS). A first cut of release 2.0 at
commit `69cfeb0` missed the logic power goal (10.71 mW, runs `signoff-9` and
`release-3`); synthesis now gates the clocks of registers that load under an
enable, which brought the logic to 10.32 mW (run `route-11`).
Releases 1.0 (`4bd50b6`) and 1.1 (`c8cc43f`) stay signed off, with SIGNOFF PASS and the
release bars passed (runs `signoff-5`, `release-1`, `signoff-7`, `release-2`). CI (`.ci/run`
on a clean clone with an empty HOME) passed on commit `31113fa` in 16 minutes; the
commits after it change documents and run records only.

Closed: every target in the table above and every sign-off check. Open: the
positions of the pins and the shared write-data register of the energy banks,
both the project's own rows in `signoff/pending` (below). What is not judged or
only partly judged is listed under weak points, each with its reason.

RTL freeze of release 2.0: the RTL is frozen at commit `22715ce`; the register clock
gates of synthesis changed no RTL. The outline at 56%
utilization and aspect 1.4 is a die of 218.70 x 157.41 um (34,425.6 um2) with a core of
214.38 x 153.09 um (32,819.4 um2), kept in `flow/outline.mk` and held by the die-area
goal of the limits. It was set at the RTL freeze of release 1.0 and stays, so the
starting utilization of release 2.0's larger netlist is 56.71%, within the target's
tolerance of one point.

Open:

- The pins keep their edges, layers and groups, but several stand at new positions
  along their edges (the `dfe_*` group 27.6 um further south, the core clocks 3.7 um
  west, `tim_*` 13.0 um east, scan pins up to 23.7 um), because the pin placer
  chooses positions from the placement. A top routed to the pins of release 1.1
  must be routed again (integration notes, Outline and pins). A layout with 1.1's
  exact positions on the same netlist closed routing and timing, but its repairs
  put 26.9% of the cells on SLVT against 12.9%, and the logic power rose to
  10.75 mW, over its goal (run `route-12`; run `route-10` had tried the same on the
  netlist without the register gates and left routing overflow). The pin positions
  and the logic goal were not met together in this release. `signoff/pending` lists
  it as the project's own row `own:pin_positions`.
- The four energy banks share one write-data register, loaded only for a write, so an
  idle energy bank's data pins change when another bank is written (at most 96 times
  per bank in the workload run). A copy for each bank cost 384 flip-flops and put the
  starting utilization at 57.19%, outside its tolerance (run `route-6`). Every other
  SRAM pin holds while its `ce` is low. `signoff/pending` lists it as
  `own:energy_write_data`.

Weak points:

- The locked bench cannot see a fault that only clocks an SRAM on more edges or makes
  the resampler refill its history more often, because no value at a port changes.
  `make sram-clocks` checks the gates' structure, and the power figures show the
  rest. `doc/verification.rst` lists these faults and maps the five surviving mutants
  (8, 29, 99, 101, 105, the same mutations as 1.1's 8, 30, 100, 102, 106) to the
  arguments of `tb/README.rst`.
- The logic power meets its goal by 0.18 mW (10.32 against 10.5 mW, an estimate).
  Layouts that differed only in a repair call or in the pin positions gave figures
  0.2 to 0.4 mW apart (runs `route-8`, `route-12`), so a later layout change can
  take it over again.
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

It runs the model's checks, `signoff run --only lock,design,bench,coverage,mutants`, the
flow through placement with its checks and the equivalence of the synthesized and the
placed netlist with the RTL, sign-off's early checks on the placed DEF, and the
floorplan and scan target check. `make signoff` builds release 2.0 from a clean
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
| `tests/` | generated bench cases, model checks, scan and four-state netlist benches, bad inputs of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, SRAM and pin placement, power grid, scan, clock tree with the SRAM clock branches, routed ECO, views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations (the release and the steady window), their shared settings, locked limits, pending list |
| `scripts/` | the project's own checks of targets that sign-off does not measure, and the power split |
| `runs/` | table and records of the runs |
