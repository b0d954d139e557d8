# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Floorplan of the routed layout](doc/layout_floorplan.png)

*The routed block of release 2.0 (run `signoff-9`), drawn by `make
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
| 2.0 | `69cfeb0` | `signoff-9`, `release-3` | A new layout in the same outline. Each SRAM is clocked through its own clock gate, opened by the registered `ce` of the access, the resampler reads one time sample per time sample in steady state, and every SRAM's address and write enable, and the write data of all but the energy banks, hold between accesses. The change of 1.1 is in the RTL and the scan insertion, and `ID` reads 0x444C_5303. Power at the workload falls from 78.5 to 47.86 mW (estimate). |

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

The figures of release 2.0 come from run `signoff-9` (`make signoff` on a clean
checkout of commit `69cfeb0`, 8 threads), and those of release 1.1 from run
`eco-3` (commit `d4987b3`), which `signoff-7` reproduced. Figures marked *estimate*
rest on the SRAMs' abstract, typical-only views (timing, power and the SRAMs' share of
the IR drop).

| Target | Limit | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | 983.04 | bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | 25 to 26 | every bench run, which fails past 30 |
| Setup at SS with 5% OCV, both modes, clock gating checks included | met | +21.7 ps (func), +4,253.2 ps (shift), estimate | +28.7 ps (func), +4,479.4 ps (shift), estimate | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +33.7, +20.2, +11.4 ps, estimate | +25.0, +15.3, +8.1 ps, estimate | sign-off `slack` |
| Hold-buffer area | under 10% of cell area | 1.01% (882 buffers, 0.41% on scan inputs, 0.34% at SRAM inputs) | 0.41% (325 buffers) | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 73.9 ps worst (`clk_core` at SS), estimate | 70.1 ps, estimate | `make clock-report` |
| SRAM clock advance over the mean flop | about 61 ps at SS, at least 27 ps at FF | 56.0 to 67.0 ps at SS, 30.3 to 38.5 ps at FF, estimate | 59.5 ps at SS | flow's routed report (run `signoff-9`) |
| Every SRAM clock pin through its own gate | 11 of 11 | 11 of 11 | not gated | `make sram-clocks` |
| Insertion delay | at most 350 ps | 287.9 ps worst (`clk_core` at SS) | 255.4 ps | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps | 9.5 ps worst (TT) | 5.9 ps | `make clock-report` |
| SLVT share | at most 35% of cells | 14.73% | 9.83% | `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.79%, 1.400 | 56.00%, 1.400 | `make check-targets` (run `signoff-8`, the same layout) |
| Die area at RTL freeze | at most 34,426 um2 | 34,425.6 um2 | the same | sign-off `goals` |
| Static IR drop | 3% per rail, 1.5% of it in the block | 0.44% worst rail, estimate | VDD 0.91%, VSS 0.89%, estimate | sign-off `ir` |
| Signal and power layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power on M1, M2 (rails), M5 to M7 (straps), M8 and M9 (mesh and pins) | the same | sign-off `routing`, `flow/pdn.tcl` |
| Power at the workload | at most 50.0 mW (release 2.0) | 47.86 mW, estimate | 78.54 mW, estimate | sign-off `power`, goal |
| Logic power (power less the SRAMs') | at most 10.5 mW (release 2.0) | **10.71 mW, missed**, estimate | 10.50 mW, estimate | sign-off goal |
| Power over the steady window | at least 30% below release 1.1 (58.8 mW) | 54.22 mW (35.5% below), estimate | 84.00 mW (run `steady-1`), estimate | `make power-window` |
| Mutants caught | 85% overall, 70% control | 93%, 85% | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 98.66%, 97.32% | 98.6%, 97.2% | sign-off `coverage` (runs `sources-2`, `signoff-9`) |
| Cells | about 50,000 placed | 39,868 placed (`TAPS` = 64, the largest) | 37,384 | sign-off `placement` |
| DRC, LVS | clean | clean (DRC on 71 of 352 windows) | clean (DRC on 71 of 352 windows) | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed | passed | `make scan-shift` |
| No unknown control output after reset | none | none | none | `make xprop` |
| `scan_out` outside test mode | 0 | 0 in all 800 cycles watched, while the chains shift | 0 (with `+scan_out_zero`) | `make xprop` |

The power split, with each SRAM's share of the `clk_core` edges on which its clock pin
toggled, is in `runs/signoff-9.rst` against release 1.1's. Every power figure is an
estimate.

The M7 straps carry power because M6 and M8 both run horizontally and must be joined,
and M7 allows no landing as wide as an M9 strap. They take 14.2% of the M7 tracks
(specification, Clock trees, power and hold).

## Status

Release 2.0 (commit `69cfeb0`) is not signed off. `make signoff` from a clean checkout
of it gave `SIGNOFF OPEN dlsync: 29 passed; open: goals` (run `signoff-9`), because the
logic power goal is open (below). Every other check of sign-off passed, the record
included, and so did every own check, the steady-window power goal and the views, on a
layout that the clean build reproduced byte for byte from run `signoff-8`. `signoff run
signoff/dlsync.toml --release` on that build gave `SIGNOFF FAIL dlsync: 29 passed;
failed: goals`, on that goal alone (run `release-3`).
Releases 1.0 (`4bd50b6`) and 1.1 (`c8cc43f`) stay signed off, with SIGNOFF PASS and the
release bars passed (runs `signoff-5`, `release-1`, `signoff-7`, `release-2`). CI (`.ci/run`
on a clean clone with an empty HOME) passed on commit `02d2227`, whose sources are those
of release 2.0.

Closed: every target in the table above but the logic power, and every sign-off check
but that goal. Open: the logic power and the positions of the pins (below). What is not
judged or only partly judged is listed under weak points, each with its reason.

RTL freeze of release 2.0: the RTL is frozen at commit `22715ce`. The outline at 56%
utilization and aspect 1.4 is a die of 218.70 x 157.41 um (34,425.6 um2) with a core of
214.38 x 153.09 um (32,819.4 um2), kept in `flow/outline.mk` and held by the die-area
goal of the limits. It was set at the RTL freeze of release 1.0 and stays, so the
starting utilization of release 2.0's larger netlist is 56.79%, within the target's
tolerance of one point.

Open:

- The logic power misses its goal: 10.71 mW against 10.5 mW, listed in
  `signoff/pending`. The tree builder sizes the large register clock gates at `ICGx3`
  to `ICGx5`, each driving one `BUFx12`, so most flip-flops sit two levels deeper than
  in release 1.1 (clock tree 2.45 against 2.34 mW), and the per-SRAM registers add 439
  flip-flops and their wiring. Starting the gates at `ICGx8DC` cut the tree from 493 to
  375 buffers but raised the logic to 10.80 mW, and power recovery changed no cell in
  this router (runs `route-7`, `route-8`). Until it is closed, release 2.0 cannot pass
  the release bars, at which nothing may be open.
- The pins keep their edges, layers and groups, but several stand at new positions
  along their edges (the `dfe_*` group 27.6 um further south, the core clocks 3.8 um
  west, `tim_*` 14.3 um east), because the pin placer chooses positions from the
  placement. A top routed to the pins of release 1.1 must be routed again
  (integration notes, Outline and pins). A layout that kept 1.1's positions left
  three or four gcell edges one track over after global routing and was not closed
  in the time of this release (run `route-10`). `signoff/pending` lists it as the
  project's own row `own:pin_positions`.

Weak points:

- The locked bench cannot see a fault that only clocks an SRAM on more edges or makes
  the resampler refill its history more often, because no value at a port changes.
  `make sram-clocks` checks the gates' structure, and the power figures show the
  rest. `doc/verification.rst` lists these faults and maps the five surviving mutants
  (8, 29, 99, 101, 105, the same mutations as 1.1's 8, 30, 100, 102, 106) to the
  arguments of `tb/README.rst`.
- The four energy banks share one write-data register, loaded only for a write, so an
  idle energy bank's data pins change when another bank is written (at most 96 times
  per bank in the workload run). A copy for each bank cost 384 flip-flops and put the starting
  utilization at 57.19%, outside its tolerance (run `route-6`). Every other SRAM pin
  holds while its `ce` is low. `signoff/pending` lists it as `own:energy_write_data`.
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
