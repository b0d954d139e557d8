# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed with `clk_core` at 1,125 MHz at the SS corner, and the same
layout and netlist are signed off at 1,062.5 MHz, so one hard macro serves both grades
of the modem. The modem carries two instances, one per component carrier.

![Floorplan of the routed layout](doc/layout_floorplan.png)

*The routed block of release 3.2 (run `route-30`, the layout of run `signoff-34`), drawn
by `make layout-floorplan-picture` and copied into `doc/` by `make doc-pictures`: the
SRAMs labelled by unit and instance, the cells coloured by unit, the 29 spare clusters in
pink, and each pin group bracketed with its pin count. A cell whose flat name from
synthesis carries no unit takes, in rounds, the unit that most of its neighbours on
shared signal nets have (scan pins left out), and one that drives a clock net counts as
clock tree. The routed wires are in `doc/layout_routed.png` and the placed layout in
`doc/layout_placed.png`.*

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.0 | `4bd50b6` | `signoff-5`, `release-1` | first release |
| 1.1 | `c8cc43f` | `signoff-7`, `release-2` | `scan_out` is 0 while `scan_mode` is low and `ID` reads 0x444C_5302, by an ECO on the routed 1.0 database. The bench fails a late strobe and a low sustained rate itself. The shift models time `scan_en`, and both delivered constraint files are plain SDC. |
| 2.0 | `31113fa` | `signoff-11`, `release-4` | A new layout in the same outline. Each SRAM is clocked through its own clock gate, opened by the registered `ce` of the access, the resampler reads one time sample per time sample in steady state, and every SRAM's address and write enable, and the write data of all but the energy banks, hold between accesses. Synthesis gates the clocks of 367 register bits that load under an enable. The change of 1.1 is in the RTL and the scan insertion, and `ID` reads 0x444C_5303. Power at the workload falls from 78.5 to 47.47 mW (estimate). A first cut at `69cfeb0` (runs `signoff-9`, `release-3`) missed the logic power goal and was not signed off. |
| 2.1 | `0e50635` | `signoff-13`, `release-5` | Release 2.0's RTL and power in a new layout whose every pin stands exactly where release 1.1's does, placed from a pin table taken from 1.1's rebuilt routed DEF and held by sign-off's frozen check. The repairs may size scan flops, which kept the logic power within its goal with 1.1's pins. Each energy bank takes the shared write data through a gate of its own `ce` and `we`, so an idle bank's data pins stay still. `ID` stays 0x444C_5303. Release 2.1 replaces 2.0's LEF. |
| 2.2 | `42407f1` | `signoff-17`, `release-7` | Release 2.1's RTL and pins in a new layout with 17 spare clusters in the base layers (408 cells: logic gates, ties and two scan flops behind a clock gate each), placed and fixed before the design's cells, so that a later change of a few gates and flops needs new metal and via layers only. The setup repairs change a few cells at a time, which takes the SLVT share from 19.49% to 7.10% and the logic power from 10.445 to 10.23 mW with the spares, and a step on the routed layout balances `clk_half` against `clk_core` (2.9 ps at SS, from 21.2). `ID` stays 0x444C_5303, and the pins and LEF PIN sections are release 1.1's. |
| 2.3 | `12213ab` | `signoff-19`, `release-8` | `STATUS[11]` `UNLOCK`, a sticky flag set at the strobe of a track evaluation that loses the lock and cleared by writing 1, and `ID` 0x444C_5304, made in the metal and via layers of release 2.2's routed database. Two spare flops, their clock gate and 12 spare logic cells of clusters `spare_02` and `spare_01` are taken into use, and only the 25 nets that gained or lost a pin are routed again. No cell is added, removed, moved or resized, and the pins and abstract are release 2.2's. |
| 3.0 | `f32eabd` | `signoff-23`, `release-9`, `release-10` | A new layout from the RTL in release 2.3's outline and pins that closes with `clk_core` at 1,125 MHz (888.889 ps) and `clk_half` at 562.5 MHz, and is signed off on the same layout and netlist at 1,062.5 MHz too. Release 2.3's `UNLOCK` is in the RTL, and `ID` reads 0x444C_5305. The constraints take `clk_core`'s period from one variable, and each grade has its own design file and sign-off configuration. Nine spare clusters, one of them on `clk_core` in the register core, and release 2.2's traced causes fixed in the layout steps: long scan hops buffered, hold repaired in rounds, SRAM clock feeds kept apart, the `clk_reg` tree depth checked. Pins, pin order, outline and LEF PIN sections are release 2.3's. |
| 3.1 | `29308f3` | `signoff-28`, `release-11`, `release-12` | The register port drops `reg_ack` while either side of the register handshake is in reset, and a request held high across the reset is carried out after it; in release 3.0 a core reset left `reg_ack` high and the held request was never carried out. `ID` reads 0x444C_5306. A new layout at both grades in release 3.0's floorplan, pins and outline, from a synthesis at high effort, with 27 spare clusters by the specification's rule. The interface, specification and integration notes close fourteen outcomes that they left open or stated against the RTL. |
| 3.2 | `aadd053` | `signoff-34`, `release-13`, `release-14` | The register port raises `reg_ack` only for a request that has stayed high since its access started, so `reg_ack` never rises while `reg_req` is low; in release 3.1 a request started again after a reset was acknowledged even when the host had lowered it, and the host's next access could take that acknowledge. `ID` reads 0x444C_5307. A new layout at both grades in release 3.1's floorplan, pins and outline, with 29 spare clusters by the specification's rule. |

`make signoff` on a clean checkout of main builds release 3.2. It builds the layout at the
fast grade from the RTL, runs sign-off of both grades one after the other
(`signoff/dlsync.toml` at 1,125 MHz and `signoff/dlsync_1062.toml` at 1,062.5 MHz), the
project's own checks on the fast grade's parasitics, sign-off's power over the workload's
steady window at each grade (`signoff/dlsync_steady.toml`,
`signoff/dlsync_1062_steady.toml`), the cost of the energy banks' write-data gates at each
grade (`make gate-cost`), the hand-off views of both grades into `build/views/` and the
comparison of their LEF PIN sections with release 2.3's (`make lef-pins`). Every step
runs even where an earlier one failed, and the target fails if any did.

Every picture that the layout flow draws (`make layout-picture`, `make
layout-routed-picture`, `make layout-floorplan-picture`, the last two as part of `make
layout`) is written under `build/pictures/`, and nothing in the layout or the sign-off
writes into `doc/`, so a clean `make signoff` leaves the checkout as it was (review item
R14). `make doc-pictures` copies `layout_placed.png`, `layout_routed.png` and
`layout_floorplan.png` from `build/pictures/` into `doc/`, and fails if any of them has
not been drawn. The run that drew them is named wherever the documents show them.

Earlier releases are rebuilt from their commits: check out `29308f3` and run `make
signoff` for 3.1, `f32eabd` for 3.0, `12213ab` for 2.3, which rebuilds release 2.2's
layout and makes the metal-only change on it, `42407f1` for 2.2, `0e50635` for 2.1,
`31113fa` for 2.0, `4bd50b6` for 1.0, or `c8cc43f` for 1.1, which rebuilds 1.0 and makes
the 1.1 ECO on it. The change scripts, patches and sign-off configurations of 1.1 and 2.3
stay in `eco/` as they stood at those commits, outside the build and CI, because they
start from databases that main no longer builds (`eco/README.rst`). Releases 3.1 and 3.2
are new layouts and have no change scripts.

## Targets and results

The figures of release 3.2 come from run `signoff-34` (`make signoff` on a clean checkout
of `aadd053` with an empty build folder, 8 threads): sign-off of `dlsync` at 1,125 MHz
and of `dlsync-1062` at 1,062.5 MHz on the same layout and netlist, and the own checks,
power and views of the same run. Unless a row names another run, a figure of the fast
grade column holds for both grades, because the layout is the same. The figures of
release 3.1 come from run `signoff-28` (`make signoff` on a clean checkout of commit
`29308f3`). Figures marked *estimate* rest on the SRAMs' abstract, typical-only views
(timing, power and the SRAMs' share of the IR drop).

| Target | Limit | Release 3.2 at 1,125 MHz | Release 3.2 at 1,062.5 MHz | Release 3.1 at 1,125 MHz | Source |
|---|---|---|---|---|---|
| `clk_core` period | 888.889 ps for the fast grade | 888.889 ps (goal `period_ns`) | 941.176 ps | 888.889 ps | sign-off `design`, `goals` |
| Sustained throughput | 983.04 Msample/s | 983.04 | 983.04 | 983.04 | bench `workload` at the grade's period |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | 25 to 26 | 25 to 26 | every bench run, which fails past 30 |
| Register port under reset | `reg_ack` low during a reset of either side, a held request carried out after it, and `reg_ack` only for a request held since its access started | 443 of 443 checks; 89 wrong with release 3.0's port and 23 with release 3.1's (run `regport-sim-2`) | 443 of 443 (run `regport-sim-2`) | a request lowered after a reset was still acknowledged (review item R17) | `make regport-sim`, `make regport-sim-fault`, `make regport-sim-drop-fault` |
| Every pin where release 2.3 has it | all 344 signal pins, pin order, outline | 0 changes in pins, pin order and outline against the start written from release 1.1's pin table; all 346 LEF PIN sections equal release 2.3's (`make lef-pins`) | same layout | the same | sign-off `frozen`; `make lef-pins` |
| Setup at SS with 5% OCV, both modes, clock gating checks included | met | +31.1 ps (func), +4,352.3 ps (shift), estimate | +83.4 ps (func), +4,352.3 ps (shift), estimate | +33.6 ps (func), +4,403.5 ps (shift) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +26.9, +14.8, +7.1 ps, estimate | +26.9, +14.8, +7.1 ps | +28.0, +13.2, +6.6 ps | sign-off `slack` |
| Hold-buffer area | under 10% of cell area | 0.72% (620 buffers: 0.39% at SRAM inputs, 0.17% on scan inputs, 0.13% within `clk_reg`) | same layout | 0.37% (325 buffers) | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 64.7 ps worst (`clk_core` at SS, 23.7 ps among the registers alone), estimate | same layout | 67.3 ps | `make clock-report` |
| SRAM clock advance over the mean flop | about 61 ps at SS, at least 27 ps at FF | 52.8 to 65.5 ps at SS, 29.9 to 40.4 ps at FF, estimate (run `route-30`) | same layout | 55.5 to 63.8 ps at SS, 31.1 to 41.7 ps at FF | flow's routed clock report |
| Every SRAM clock pin through its own gate | 11 of 11 | 11 of 11 | same layout | 11 of 11 | `make sram-clocks` |
| Every clock gate's test enable on `scan_en` | all | all 151 (29 of them spare) | same layout | all 141 | `make sram-clocks` |
| Insertion delay | at most 350 ps | 313.2 ps worst (`clk_core` at SS) | same layout | 309.6 ps | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 12.5 ps at SS, TT and FF | 3.2, 0.6, 1.5 ps | same layout | 3.8, 0.5, 0.4 ps | `make clock-report` |
| SLVT share | at most 35% of cells | 12.94% of 38,813 design cells | same layout | 11.14% | `make vt-share` |
| Starting utilization, aspect | 56% within one point with the spares, 1.4 | 56.98% (56.73% synthesized, 0.25% spare), 1.400 | same netlist | 56.98% | `make check-targets` |
| Die area, outline | at most 34,426 um2, outline of release 2.3 | 34,425.6 um2 (218.70 x 157.41 um), outline unchanged | same layout | 34,425.6 um2 | sign-off `goals`, `frozen` |
| Static IR drop | 3% per rail, 1.5% of it in the block | 0.36% VDD, 0.53% VSS at 48.18 mW, worst at `sram_clock_feed_0` (75.0, 68.6), estimate | 0.50% worst rail at 47.70 mW | 0.54% worst rail | sign-off `ir` |
| Signal and power layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power on M1, M2 (rails), M5 to M7 (straps), M8 and M9 (mesh and pins) | same layout | same | sign-off `routing`, `flow/pdn.tcl` |
| Power at the workload | at most 50.0 mW | 48.18 mW, estimate | 47.70 mW, estimate | 48.07 mW | sign-off `power`, goal |
| Logic power (power less the SRAMs') | at most 12.0 mW at 1,125 MHz; reported at 1,062.5 MHz | 11.03 mW, estimate | 10.56 mW, estimate | 10.92 mW | sign-off goal |
| Power over the steady window | at most 58.8 mW (30% below release 1.1) | 54.55 mW (logic 16.70 mW), estimate | 53.87 mW (logic 16.01 mW), estimate | 54.41 mW | `make power-window` |
| Energy banks' write-data gates | save more than they cost | cost 2.4 uW (3.0 uW with the gates' outputs switching) against 3.8 uW saved over the workload; 3.9 (5.1) uW against 7.7 uW over the steady window, estimate | the same figures, since the data rate does not change with the grade | cost 1.6 uW, save 3.8 uW | `make gate-cost` |
| Mutants caught | 85% overall, 70% control | 93%, 85% (28 of 30, 17 of 20; the five survivors of release 3.1) | 93%, 85% | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90%, and no lower than release 3.0 | 98.50% (1,115 of 1,132), 97.11% (437 of 450): the 90% met, but 0.17 and 0.21 points below release 3.0, missed (see weak points) | the same | 98.67%, 97.32% | sign-off `coverage` |
| `UNLOCK` set, cleared, and kept by an event in the cycle of a clear | every check of the register core's bench | 15 of 15 on `rtl/`, `ID` 0x444C_5307; the planted fault in which the clear wins fails 4 of them (run `regport-sim-2`) | not clocked by a period | 15 of 15 | `make unlock-sim`, `make unlock-sim-fault` |
| Cells | about 50,000 placed | 38,813 design cells and 696 spare | same layout | 38,975 and 648 spare | sign-off `placement`, `make vt-share` |
| Spare cells | a cluster in every unit's region and on `clk_core` in the register core, every cell within the report's bound | 29 clusters of 24 cells, cluster 07 on `clk_core` in the register core, every design cell within 21.78 um of a cluster (bound 26 um) | same layout | 27 clusters, 26.12 um (bound 29 um) | `make spare-report`, `make spare-report-routed` |
| DRC, LVS | clean | clean (DRC on 71 of 352 windows) | clean | clean | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed, 575 or 576 flops a chain with the spare flops | same layout | passed | `make scan-shift` |
| No unknown control output or `STATUS` bit after reset | none | none (`STATUS` reads 0x00000000) | same netlist | none | `make xprop` |
| `scan_out` outside test mode | 0 | 0 in every cycle watched | same netlist | 0 | `make xprop` |
| Data-pin changes at an idle SRAM | none | none at any of the 11 SRAMs over the ten bench runs of the RTL (run `sram-data-5`) | not run | none (run `sram-data-4`) | `make sram-data` |

The power split of each grade, with each SRAM's share of the `clk_core` edges on which its
clock pin toggled, is written by `make power-window` beside sign-off's reports (run
`signoff-34`). Every power figure is an estimate.

The M7 straps carry power because M6 and M8 both run horizontally and must be joined,
and M7 allows no landing as wide as an M9 strap. They take 14.2% of the M7 tracks
(specification, Clock trees, power and hold).

## Status

Release 3.2 is commit `aadd053`, and it is signed off at both grades. `make signoff` from
a clean checkout of it beside the lock, with an empty build folder (run `signoff-34`,
116.7 minutes), gave `SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt,
levels` and `SIGNOFF PASS dlsync-1062: 31 passed; not applicable: antenna, rebuilt,
levels`, with the figures recorded by runs `signoff-29` and `signoff-30` compared, and
every own check, both steady-window goals, the gate cost at both grades, the views of both
grades and `make lef-pins` passed. Its routed DEF and netlist equal those of run
`route-30` byte for byte. `signoff run signoff/dlsync.toml --release` and `signoff run
signoff/dlsync_1062.toml --release` on that build gave `SIGNOFF PASS dlsync: 31 passed`
(run `release-13`) and `SIGNOFF PASS dlsync-1062: 31 passed` (run `release-14`), each with
every check run. `git status` after the run showed no change in the checkout (review item
R14).

Release 3.2 mends the register port after a reset (review item R17). The port now raises
`reg_ack`, and loads `reg_rdata`, only for a request that has stayed high since its access
started, so `reg_ack` never rises while `reg_req` is low, and it starts no request that is
already lowered. The interface states once, under Register port, what a host sees when a
reset meets its request. The register block's bench (`make regport-sim`, in CI) adds a
drop sweep over every `clk_reg` edge around the end of the port's hold for short and long
core and port resets, and the two failing cases with their times. It passes all 443 checks
at both grades on `rtl/` and fails 23 at each grade on a copy with release 3.1's port
(`make regport-sim-drop-fault`, run `regport-sim-2`). The port's behaviour at the pins
changes, so `ID` reads 0x444C_5307. The mended RTL is frozen at `da86ddf`.

Release 3.2 is a new layout of the mended RTL in release 3.1's floorplan, with release
3.1's layout steps. The mended netlist is 5.2 um2 smaller than release 3.1's (run
`synth-5`), so the specification's rule gives 29 spare clusters, planned from release
3.1's routed DEF (run `spares-6`), which reach every design cell within 21.78 um. The
layout closes with +31.1 ps at 1,125 MHz (run `route-30`). The `reg_req` input now reaches
the `reg_ack` and `reg_rdata` flops through logic as well as through its input register,
within the input budget (integration notes, Release 3.2).

The final report's IR drop. The layout flow's final report (`6_report.log`) prints a
static drop of several percent (6.72% on VDD and 9.51% on VSS at 91.13 mW for release 3.0,
run `ir-2`), where sign-off's `ir` check gives 0.36% and 0.53% at 48.18 mW for release 3.2
(run `signoff-34`). The final report's figure does not apply to the block. It uses the
timer's default activity, which grows along the adder chains of the correlator and the
resampler to about 100 transitions per `clk_core` cycle against 0.25 in the workload, so
most of its drop comes from that arithmetic. The report also takes the slow corner and its
0.63 V supply, and gives the SRAMs only their Liberty power. `make drop-report`, after
`make layout`, repeats the final report's figure and then computes the drop again with each
pin's activity from the workload on the final netlist, the typical corner and supply, and
the specification's SRAM power (0.64% and 0.59% at 48.36 mW on release 3.0, run `ir-2`; not
run on releases 3.1 and 3.2). Sign-off's `ir` check is the judge (review item R13).

Release 3.1 is commit `29308f3` and stays signed off (runs `signoff-28`, `release-11`,
`release-12`), as do releases 3.0 (`f32eabd`, runs `signoff-23`, `release-9`,
`release-10`), 2.3 (`12213ab`, runs `signoff-19`, `release-8`), 2.2 (`42407f1`), 2.1
(`0e50635`), 2.0 (`31113fa`), 1.1 (`c8cc43f`) and 1.0 (`4bd50b6`). CI (`.ci/run` on a
clean clone with an empty HOME) passed on commit `582adf5` of release 3.1 in 10 minutes,
and on commit `0e6e3b0` of release 3.2 in 18 minutes, beside run `signoff-34`.

Closed on release 3.2: every target of the table above at both grades but the coverage
aim, sign-off whole and at the release bars at both grades, and every own check.
`signoff/pending` holds one row, the project's own, for the missed coverage aim with its
figure and cause (see weak points); it names no check of sign-off, so both verdicts stand.
No locked limit misstates the requirements. What is not judged or only partly judged is
listed under weak points, each with its reason.

Weak points:

- The locked bench cannot see a fault that only clocks an SRAM on more edges, makes
  the resampler refill its history more often, or leaves an energy bank's write-data
  gate open, because no value at a port changes. `make sram-clocks` checks the clock
  gates' structure, `make sram-data` the write-data gates, and the power figures show the
  rest. `doc/verification.rst` lists these faults and maps the five surviving mutants
  (8, 29, 99, 101, 105) to the arguments of `tb/README.rst`.
- The bench cannot place an `UNLOCK` event in the `clk_core` cycle in which a `STATUS`
  clear takes effect. The register core's directed bench covers the case and fails on a
  planted fault in which the clear wins (run `unlock-sim-2`, `make unlock-sim
  unlock-sim-fault` in CI).
- At 1,125 MHz the core has 4.58 cycles per time sample against 4.32 at 1,062.5 MHz, so a
  stall between the two rates passes at the fast grade and fails only at 1,062.5 MHz. CI
  runs coverage, mutants and the SRAM data-pin check at the fast grade only, and the
  1,062.5 MHz bench (`make signoff-ci-1062`) runs its lock, design and bench checks; the
  planted-fault check of both grades runs in `make signoff`.
- The register block's bench (`tests/regport`) runs without gate delays, so a
  synchronizer that resolves late is not simulated; the bound of three `clk_reg` cycles
  for an acknowledge after a core reset rests on the synchronizers' depth as well as on
  the 32 falls of the bench. Its memory handshakes are tied off, so a held request that
  repeats a `STATUS` clear or a `MEM_DATA` access around a reset is not simulated; an
  access that completed during the reset is carried out twice. Its drop sweep runs at one
  phase of `clk_core` with the reset falling 1 ns after the first acknowledge, and the end
  of the port's hold is estimated from the ports; the two directed cases add a fall just
  before the acknowledging edge. Its `MEM_SEL` checks fail on neither planted fault.
  Mutants 101 (in the port's `finish`) and 105 (the access fields loaded on every cycle)
  of sign-off's draw survive this bench too.
- Coverage on the locked bench falls from 98.67% to 98.50% of lines and from 97.32% to
  97.11% of branches, under the project's own aim of no lower than release 3.0, though
  above the specification's 90%; the aim is missed. The one new branch that the locked
  bench leaves uncovered is the port's note of a request that falls while its access is
  in flight. The locked bench's host never lowers `reg_req` before `reg_ack` rises, so it
  cannot take that branch, and the locked bench cannot change; the register block's bench
  takes it in its drop sweep.
- Synthesis at the default effort moved the area by -10.7 and +21.7 um2 for one-line RTL
  changes (run `synth-4`). High effort keeps the better of two builds, but a later RTL
  change can still move the starting utilization, and the spare count must then be
  derived again by the rule: release 3.2's port change, one register and a few gates,
  came out 5.2 um2 smaller and added eight clock gates in the resampler (run `synth-5`),
  so the rule gave 29 clusters against 27.
- The spare report bounds the distance from a cell to a cluster (26 um), but does not
  judge whether a metal change can reach a spare without a detour through crowded tracks.
- Sign-off's timing clocks no unused spare flop in functional mode, because the timer
  takes the tied-low enable as a constant that holds the gate closed. An unused spare flop
  drives only the next scan input, which `scan_en` = 0 leaves unread, so no functional
  path goes untimed, and every spare flop is clocked in shift mode (run `spares-3`).
  Sign-off's `equiv` and `rtl` compare the spare flops with their gates held open.
- A spare TIEHI cell has no connection, and sign-off's frozen check of a metal-only
  change counts it as added once it is connected (run `eco-4`). A one takes a spare
  inverter with its input on the cluster's tie-low net.
- Hold repair after the tree stays one call: in rounds it stopped with 91 endpoints under
  the margin, which the routed ECO then mended with 324 buffers (run `route-22`). In run
  `route-30` the rounds at global route stop with one endpoint at 7.47 ps, under the
  8 ps margin, and the routed ECO's rounds leave none under 5 ps.
- Hold buffers at SRAM data inputs rose from 42 in release 3.1 to 350 (0.39% of the cell
  area, all hold buffers 0.72%), added by the hold repair after the tree (514 buffers for
  172 endpoints, against 222 for 101). The cause, presumably the SRAM clock advance of
  this tree against the launching flops, was not traced.
- What made release 2.2's SRAM pin group (-31.4 ps before repair at 941.2 ps) pass with
  +77.8 ps at 888.9 ps, the synthesis at the shorter period or the placement, was not
  traced. What turned release 2.2's global placement near `thresh` was not traced either.
- The flow's final report keeps its own drop figure, which does not apply (see above), and
  `make drop-report` was not run on releases 3.1 and 3.2. Sign-off's worst drop is now at
  an SRAM clock feed, `sram_clock_feed_0` (0.53% on VSS), where release 3.1's was at a
  leaf buffer.
- The energy banks' write-data gates are watched on the RTL only (`make sram-data`).
  That synthesis and the layout keep them rests on the equivalence checks, since sign-off's
  power report charges no power on SRAM data pins. `make gate-cost` measures their cost in
  every `make signoff`.
- The scan shift bench of the final netlist does not fail when a register clock gate
  from synthesis keeps its test enable tied low. `make own-checks-faults` keeps the case
  as a listed miss, and `make sram-clocks` catches the fault in the layout instead.
- Global routing holds back a tenth of M6 instead of a fifth, because M6 is the only
  horizontal layer over the SRAMs (run `route-7`).
- The strobe latency check leaves the specification's margin of four cycles. The rate
  check's rounding has 0.14 ns of margin at 1,062.5 MHz on the east port's stray of
  1.743 ns, and 0.69 ns at 1,125 MHz, where the stray is 1.088 ns (runs `signoff-22` and
  `signoff-21`, `tb/README.rst`).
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

It runs the model's checks, the SRAM data-pin check over the ten bench runs of the RTL
and its planted fault (`make sram-data sram-data-faults`), `signoff run --only
lock,design,bench,coverage,mutants` at 1,125 MHz (`make signoff-ci`) and `--only
lock,design,bench` at 1,062.5 MHz (`make signoff-ci-1062`), the register core's directed
bench with its planted fault (`make unlock-sim unlock-sim-fault`), the register block's
bench across resets at both grades with its two planted faults (`make regport-sim
regport-sim-fault regport-sim-drop-fault`), the flow through
placement with its checks and the equivalence of the synthesized and the placed netlist
with the RTL, the pin checks on planted faults (`make pin-faults`), sign-off's early
checks on the placed DEF, the floorplan and scan target check, the spare report on the
placed layout with its planted faults (`make spare-report spare-faults`), and the LEF pin
comparison on planted faults (`make lef-pins-faults`). `make signoff` builds release 3.2
from a clean checkout and runs everything named under Releases. The hand-off views are in
`build/views/` (`make views`): GDS, LEF, netlist and SPEF once, and Liberty of both modes
at SS, TT and FF, plain SDC of both modes and the hold report for each grade in
`build/views/1125/` and `build/views/1062/`. `make help` lists the other targets, and
`doc/integration.rst` explains the views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification notes, integration notes, layout pictures |
| `model/` | bit-exact reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and simulation models, locked to those of release 1.1 |
| `tests/` | generated bench cases, model checks, scan and four-state netlist benches, the SRAM data-pin monitor and its planted fault, bad inputs of the own checks, the pin checks and the LEF pin comparison, the planted spare faults, the register core's and the register block's directed benches and their planted faults, the comparison of hold repair in one call and in rounds |
| `constraints/` | SDC of the `func` and `shift` modes, with `clk_core`'s period from one variable |
| `flow/` | floorplan, SRAM placement, the pin table of release 1.1 and its placement, power grid, the spare plan and its placement, scan, clock tree with the SRAM clock branches and the depth check, hold repair in rounds, the `clk_half` balance, routed ECO, the drop report, views, release 2.3's LEF PIN sections |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations (1,125 MHz and 1,062.5 MHz, each with its steady window), their shared settings, locked limits, pending list |
| `scripts/` | the project's own checks of targets that sign-off does not measure, the pin table, the spare plan and report, the LEF pin comparison, the grouping of failing paths before repair, the power split and the write-data gates' cost |
| `runs/` | table and records of the runs |
| `eco/` | change scripts, patches and sign-off configurations of the metal-only releases 1.1 and 2.3, kept as they stood at their release commits and used by neither make nor CI |
