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
clock tree. The routed wires are in `doc/layout_routed.png`. Release 2.3 changes only
wires and vias of this layout, and its picture is `doc/layout_change.png` (drawn by `make layout-change-picture` from the GDS files of release 2.2 and of run `eco-4`, whose routed DEF run `signoff-19` reproduced byte for byte), with the spares in use and the wires added and removed.*

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.0 | `4bd50b6` | `signoff-5`, `release-1` | first release |
| 1.1 | `c8cc43f` | `signoff-7`, `release-2` | `scan_out` is 0 while `scan_mode` is low and `ID` reads 0x444C_5302, by an ECO on the routed 1.0 database. The bench fails a late strobe and a low sustained rate itself. The shift models time `scan_en`, and both delivered constraint files are plain SDC. |
| 2.0 | `31113fa` | `signoff-11`, `release-4` | A new layout in the same outline. Each SRAM is clocked through its own clock gate, opened by the registered `ce` of the access, the resampler reads one time sample per time sample in steady state, and every SRAM's address and write enable, and the write data of all but the energy banks, hold between accesses. Synthesis gates the clocks of 367 register bits that load under an enable. The change of 1.1 is in the RTL and the scan insertion, and `ID` reads 0x444C_5303. Power at the workload falls from 78.5 to 47.47 mW (estimate). A first cut at `69cfeb0` (runs `signoff-9`, `release-3`) missed the logic power goal and was not signed off. |
| 2.1 | `0e50635` | `signoff-13`, `release-5` | Release 2.0's RTL and power in a new layout whose every pin stands exactly where release 1.1's does, placed from a pin table taken from 1.1's rebuilt routed DEF and held by sign-off's frozen check. The repairs may size scan flops, which kept the logic power within its goal with 1.1's pins. Each energy bank takes the shared write data through a gate of its own `ce` and `we`, so an idle bank's data pins stay still. `ID` stays 0x444C_5303. Release 2.1 replaces 2.0's LEF. |
| 2.2 | `42407f1` | `signoff-17`, `release-7` | Release 2.1's RTL and pins in a new layout with 17 spare clusters in the base layers (408 cells: logic gates, ties and two scan flops behind a clock gate each), placed and fixed before the design's cells, so that a later change of a few gates and flops needs new metal and via layers only. The setup repairs change a few cells at a time, which takes the SLVT share from 19.49% to 7.10% and the logic power from 10.445 to 10.23 mW with the spares, and a step on the routed layout balances `clk_half` against `clk_core` (2.9 ps at SS, from 21.2). `ID` stays 0x444C_5303, and the pins and LEF PIN sections are release 1.1's. |
| 2.3 | `12213ab` | `signoff-19`, `release-8` | `STATUS[11]` `UNLOCK`, a sticky flag set at the strobe of a track evaluation that loses the lock and cleared by writing 1, and `ID` 0x444C_5304, made in the metal and via layers of release 2.2's routed database. Two spare flops, their clock gate and 12 spare logic cells of clusters `spare_02` and `spare_01` are taken into use, and only the 25 nets that gained or lost a pin are routed again. No cell is added, removed, moved or resized, and the pins and abstract are release 2.2's. |

`make signoff` on a clean checkout of main builds release 2.3. It builds release 2.2's
layout from the RTL to the routed database, checks its routed DEF and netlist against
release 2.2's checksums (`make eco-start`), applies the release's patches to a copy of
the RTL, the model and the constraints, synthesizes that copy and makes the change on the
routed database (`make eco-layout`). It then runs sign-off (`signoff/dlsync_eco.toml`),
the project's own checks on the changed layout with the spares in use, the slack of the
changed paths (`make eco-paths`), the comparison of the GDS with release 2.2's, which
allows only metal and via layers to differ (`make gds-layers`), sign-off's power over the
workload's steady window (`signoff/dlsync_eco_steady.toml`), the cost of the energy
banks' write-data gates (`make gate-cost`), the hand-off views into `build/views/` and
the comparison of their LEF PIN sections with release 2.2's abstract (`make lef-pins`).
`make signoff-2.2` runs release 2.2's own sign-off (`signoff/dlsync.toml`) with its own
checks, steady-window power, gate cost and views on the same tree.

Earlier releases are rebuilt from their commits: check out `42407f1` and run `make
signoff` for 2.2, `0e50635` for 2.1, `31113fa` for 2.0, `4bd50b6` for 1.0, or `c8cc43f`
for 1.1, which rebuilds 1.0 and makes the 1.1 ECO on it. The ECO stage, patches and
configuration of 1.1 stay at that commit, because they start from the 1.0 database,
which main no longer builds.

## Targets and results

The figures of release 2.3 come from run `signoff-19` (`make signoff` on a clean checkout
of commit `12213ab`) unless a row names another run. Run `eco-4` is
the development run of the change: the same change on a clean rebuild of release 2.2's
routed database, whose routed DEF and netlist matched release 2.2's checksums, signed off
with `--only logic,timing,layout,decks`. The figures of release 2.2 come from run
`signoff-17` (`make signoff` on a clean checkout of commit `42407f1`, 8 threads) unless a
row names another run. Figures marked *estimate* rest on the SRAMs' abstract,
typical-only views (timing, power and the SRAMs' share of the IR drop).

| Target | Limit | Release 2.3 | Release 2.2 | Source |
|---|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | 983.04 | bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | 25 to 26 | every bench run, which fails past 30 |
| Every pin where release 1.1 has it | all 344 signal pins, pin order, outline | 0 changes in base layers, pins, pin order and outline against release 2.2; all 346 LEF PIN sections equal 2.2's, and the LEF is byte-equal to it (`make lef-pins`) | 0 changes in pins, pin order, outline and SRAM places; all 346 LEF PIN sections equal 1.1's | sign-off `frozen`; `scripts/lef_pins.py` (`make lef-pins`) |
| Cells added, removed, resized or moved against release 2.2 | none | 0 of each, 25 nets rerouted, router 0 violations | not applicable | sign-off `frozen` and its goals |
| Mask layers that differ from release 2.2's GDS | metal and via layers only | M2 to M7 and V1 to V6 only; M1, V0 and every base layer unchanged | not applicable | `make gds-layers` |
| Setup at SS with 5% OCV, both modes, clock gating checks included | met | +33.6 ps (func), +4,392.8 ps (shift), estimate | +33.6 ps (func), +4,392.7 ps (shift), estimate | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +31.4, +15.5, +8.2 ps, estimate | +31.4, +15.5, +8.2 ps, estimate | sign-off `slack` |
| Slack on the paths that the change touches | met in both modes | setup at SS +163.4 ps or more, hold at FF +20.4 ps or more, in both modes, with sign-off's parasitics and 5% OCV | not applicable | `make eco-paths` |
| Hold-buffer area | under 10% of cell area | 0.92% (770 buffers, release 2.2's; no cell added) | 0.92% (770 buffers, 0.35% on scan inputs, 0.20% at SRAM inputs) | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 64.0 ps worst (`clk_core` at SS), estimate | 64.0 ps worst (`clk_core` at SS), estimate | `make clock-report` |
| SRAM clock advance over the mean flop | about 61 ps at SS, at least 27 ps at FF | 56.3 to 63.0 ps at SS, 30.2 to 39.1 ps at FF, with no clock net rerouted, estimate | 56.3 to 63.0 ps at SS, 30.2 to 39.1 ps at FF, estimate | flow's routed report |
| Every SRAM clock pin through its own gate | 11 of 11 | 11 of 11 | 11 of 11 | `make sram-clocks` |
| Every clock gate's test enable on `scan_en` | all | all 139 (57 of the RTL, 65 of synthesis, 17 spare) | all 139 (57 of the RTL, 65 of synthesis, 17 spare) | `make sram-clocks` |
| Insertion delay | at most 350 ps | 323.0 ps worst (`clk_core` at SS) | 323.0 ps worst (`clk_core` at SS) | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps; releases 2.2 and 2.3 within 12.5 ps at SS, TT and FF | 2.9, 0.0, 0.1 ps | 2.9, 0.0, 0.1 ps | `make clock-report` |
| SLVT share | at most 35% of cells; releases 2.2 and 2.3 at most 15% | 7.10% of the design's cells, no cell resized (run `eco-4`) | 7.10% of the design's cells | `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.99% with the spares, 1.400, the cells and outline of release 2.2 (run `eco-4`) | 56.99% with the spares (56.84% synthesized, 0.15% spare), 1.400 | `make check-targets` |
| Die area at RTL freeze | at most 34,426 um2 | 34,425.6 um2, outline unchanged (run `eco-4`) | 34,425.6 um2 | sign-off `goals` |
| Static IR drop | 3% per rail, 1.5% of it in the block | 0.51% worst rail (0.513%), estimate | 0.51% worst rail, estimate | sign-off `ir` |
| Signal and power layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (25 nets rerouted on M2 to M7), power as release 2.2 | signals on M2 to M7, power on M1, M2 (rails), M5 to M7 (straps), M8 and M9 (mesh and pins) | sign-off `routing`, `flow/pdn.tcl` |
| Power at the workload | at most 50.0 mW | 47.38 mW, estimate | 47.38 mW, estimate | sign-off `power`, goal |
| Logic power (power less the SRAMs') | at most 10.5 mW; releases 2.2 and 2.3 at most 10.40 mW with the spares | 10.238 mW, of which `spare_02`'s gate and flops now draw 4.24 uW against 0.36 uW, estimate | 10.233 mW, estimate, of it 0.005 mW in the spares | sign-off goal |
| Power over the steady window | at least 30% below release 1.1 (58.8 mW) | 53.51 mW, 36.3% below release 1.1 (`make power-window`, steady-window run in `signoff-19`), estimate | 53.50 mW (36.3% below; run `steady-5`, part of `signoff-17`), estimate | `make power-window` |
| Energy banks' write-data gates | save more than they cost | cost 2.2 uW, save 3.8 uW over the workload; cost 4.3 uW, save 7.7 uW over the steady window | cost 2.2 uW, save 3.8 uW over the workload; cost 4.3 uW, save 7.7 uW over the steady window | `make gate-cost` |
| Mutants caught | 85% overall, 70% control | 93%, 85% (the five survivors of release 2.2; the new logic's mutants are caught, the clear-wins one by `make eco-unlock-sim`, run `bench-23`) | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 98.67%, 97.32% | 98.66%, 97.32% | sign-off `coverage` |
| `UNLOCK` set, cleared, and kept by an event in the cycle of a clear | every check of the register core's bench | 15 of 15 checks; the planted fault in which the clear wins fails 4 of them (run `unlock-sim-1`) | not applicable | `make eco-unlock-sim`, `make eco-unlock-sim-fault` |
| Cells | about 50,000 placed | 40,391 placed and 408 spare, 15 of them in use (run `eco-4`) | 40,391 placed and 408 spare (`TAPS` = 64, the largest) | sign-off `placement`, `make vt-share` |
| Spare cells | clusters in every unit's region, every cell near one | release 2.2's 17 clusters, 15 spares in use in `spare_02` and `spare_01`, 393 unused; passed, with the 15 spares in use (farthest cell 32.5 um from a cluster) | 17 clusters of 24 cells in 7 units, every cell within 32.5 um of one (bound 35 um) | `make spare-report`, `make spare-report-routed` |
| DRC, LVS | clean | clean (DRC on 71 of 352 windows) | clean (DRC on 71 of 352 windows) | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed, 574 or 575 elements a chain with both `spare_02` flops in their places | passed, 574 or 575 elements a chain with the spare flops | `make scan-shift` |
| No unknown control output or `STATUS` bit after reset | none | none (`STATUS` reads 0x00000000) | none (`STATUS` reads 0x00000000, run `xprop-status-1`) | `make xprop` |
| `scan_out` outside test mode | 0 | 0 in all 800 cycles watched, while the chains shift | 0 in all 800 cycles watched, while the chains shift | `make xprop` |
| Data-pin changes at an idle SRAM (write data held between accesses, energy banks' data gated) | none | none at any of the 11 SRAMs over the ten bench runs of the patched RTL (run `sram-data-2`, `make eco-sram-data`) | none at any of the 11 SRAMs over the nine bench runs of the RTL (run `sram-data-1`) | `make sram-data` |

The power split of release 2.2, with each SRAM's share of the `clk_core` edges on which
its clock pin toggled, is in `runs/signoff-17.rst`, beside releases 2.1 and 1.1. Every
power figure is an estimate.

The M7 straps carry power because M6 and M8 both run horizontally and must be joined,
and M7 allows no landing as wide as an M9 strap. They take 14.2% of the M7 tracks
(specification, Clock trees, power and hold).

## Status

Release 2.3 is commit `12213ab`, and it is signed off. `make signoff` from a clean
checkout of it beside the lock, with an empty build folder (run `signoff-19`), gave
`SIGNOFF PASS dlsync-eco: 31 passed; not applicable: antenna, rebuilt, levels`, with the
figures recorded by run `signoff-18` compared (21 of 21). The rebuilt release 2.2 matched
its released checksums, and the routed DEF of the change equals run `eco-4`'s byte for
byte. Every own check passed, as did `make eco-paths`, `make gds-layers` (only M2 to M7
and V1 to V6 differ), the steady-window goal (53.51 mW), the gate cost, the views and
`make lef-pins` (346 of 346 PIN sections equal). `signoff run signoff/dlsync_eco.toml
--release` on that build gave `SIGNOFF PASS dlsync-eco: 31 passed; not applicable:
antenna, rebuilt, levels` (run `release-8`). The RTL of release 2.3 is frozen at commit
`acbc225`, where `eco/unlock_rtl.patch` was written, with `STATUS[11]` `UNLOCK` as the
reason, and the patch has not changed since.

The change was first made and checked in run `eco-4`, on a clean rebuild of release
2.2's routed database whose routed DEF and netlist matched release 2.2's checksums
(`eco/release_2.2.sha256`). It takes 15 spare cells into use and routes again only the
25 nets that gained or lost a pin, with every other wire held as fixed wiring. The router
left 0 violations, and no cell was added, removed, moved or resized. Its sign-off with
`--only logic,timing,layout,decks` passed `frozen` (0 changes in base layers, pins, pin
order and outline), `equiv` and `rtl` (`rtl` a full proof, `equiv` with the enables of
the 16 unused spare gates held at 1), `crossings` and `slack`, whose setup of +33.6 ps in
functional mode at SS and hold of +8.2 ps at FF are release 2.2's. Its whole sign-off with
`--record` is run `signoff-18` (SIGNOFF PASS). The ones of the
change come from a spare inverter on each cluster's tie-low net. The clusters' TIEHI
cells have no connection in release 2.2, and with two of them connected sign-off's frozen
check counted 2 cells added (run `eco-4`), although its instance rows and base layers
were unchanged.

Release 2.2 is commit `42407f1` and stays signed off. `make signoff` from a clean checkout
of it gave `SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels`
(run `signoff-17`), with every own check, the steady-window power goal, the gate cost and
the views passed, and `signoff run signoff/dlsync.toml --release` on that build gave the
same line at the release bars (run `release-7`). Its layout is the one recorded in run
`signoff-15` (`--record`, SIGNOFF PASS), laid out in run `route-18`, and both clean builds
reproduced its routed DEF and netlist byte for byte. A first clean build of commit
`39fb6ce` (run `signoff-16`) passed sign-off and the release bars (run `release-6`), but
`make gate-cost` stopped there on the spare tie cells, which the netlist writes with no
connection, so commit `42407f1` mended the script and run `signoff-17` built the release
again. Every signal pin stands where release 1.1 has it: sign-off's frozen check found 0
changes in pins, pin order, outline and SRAM places against the start written from the
pin table, and the 346 PIN sections of the LEF view equal those of release 2.1 (run
`signoff-14`), which equal release 1.1's (run `signoff-13`). Releases 1.0 (`4bd50b6`),
1.1 (`c8cc43f`), 2.0 (`31113fa`) and 2.1 (`0e50635`) stay signed off (runs `signoff-5`,
`release-1`, `signoff-7`, `release-2`, `signoff-11`, `release-4`, `signoff-13`,
`release-5`). CI (`.ci/run` on a clean clone with an empty HOME) passed on commit
`04fedd9` of release 2.2 in 9 minutes, and on release 2.3 gave a pass in 11 minutes on commit `59297c7`, in 12 minutes on commit `2a8334e` and in 11 minutes on commit `bd121d5`, with `make eco-sram-data`.

Release 2.3 keeps every target of release 2.2 (specification, Release 2.3). Closed on
release 2.3: every target of the table above, sign-off whole and at the release bars, and every own check; `signoff/pending` is empty. What is not judged or only partly judged
is listed under weak points, each with its reason.

The RTL of release 2.3 is release 2.2's with the change of `eco/unlock_rtl.patch`: the
controller keeps `locked_prev`, the register core holds `unlock_flag` and reads it as
`STATUS[11]`, and `ID` reads 0x444C_5304. Its constraints are release 2.2's with
`eco/unlock_constraints.patch`, which takes the gate of `spare_02` out of the spare gate
outputs taken as unknown. `make eco-sources` applies every patch in `eco/` to a copy of
the RTL, the model and the constraints and generates the cases again in the copy, so
`rtl/` stays release 2.2's. The table above gives coverage and mutants of the patched RTL.

The RTL of release 2.2 is release 2.1's, frozen at commit `2a1509e`, and coverage and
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
Release 2.3 takes 15 of them into use in clusters `spare_02` and `spare_01`, listed in
`eco/spares_in_use.txt`, which the own checks give to the routed spare report. The other
393 stay tied, and 16 clusters keep both flops and their gate for a later change.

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
- The bench cannot place an `UNLOCK` event in the `clk_core` cycle in which a `STATUS`
  clear takes effect, because that cycle depends on the register port's synchronizers.
  The register core's directed bench covers the case and fails on a planted fault in
  which the clear wins (run `unlock-sim-1`, `make eco-unlock-sim eco-unlock-sim-fault`
  in CI), and `doc/verification.rst` lists the bench's surviving mutant with that bench
  as its argument.
- Sign-off's timing clocks no unused spare flop in functional mode. The timer takes the
  tied-low enable as a constant that holds the gate closed, although the constraints take
  the gate's output as unknown, so in release 2.2 none of the 34 spare flops is clocked in
  functional mode at SS, TT or FF, and all 34 are clocked in shift mode (run `spares-3`).
  In release 2.3 the two flops of `spare_02`, whose gate's enable is tied high, are
  clocked in both modes, and the other 32 stay unclocked in functional mode (runs
  `eco-4` and `signoff-19`). An unused spare flop drives only the next scan input, which `scan_en` = 0
  leaves unread, so no functional path goes untimed. The flow and the own timing checks
  take the enables as unknown, so they clock every spare flop. Sign-off's `equiv` and
  `rtl` compare the unused spare flops with their gates held open (run `spares-2`), and
  the configuration of release 2.3 names the 16 unused gates, so the used one is compared
  with its new enable.
- A spare TIEHI cell cannot be taken into use, because it has no connection in release
  2.2 and sign-off's frozen check counts it as added once it is connected (run
  `eco-4`). A one takes a spare inverter with its input on the cluster's tie-low net.
- The spare report bounds the distance from a cell to its nearest cluster (72 um), but
  does not judge whether a metal change can reach a spare without a detour through
  crowded tracks.
- The register block's cluster `spare_01` is on `clk_reg`, so the two `clk_core` flops of
  release 2.3 come from `spare_02`, about 31 um away, and the flag's net runs 38.4 um to
  `spare_01` (run `eco-4`). No cell can be added, so the new paths get no hold buffer
  and no resizing. They keep setup at SS of +163.4 ps into the read data register of
  `STATUS[11]` and hold at FF of +20.4 ps or more (run `signoff-19`). The strobe flop's
  inverted output now also runs 34 um to `spare_02`, so the clock-to-output arc of
  `tim_strobe` is up to 25.7 ps later at SS than in release 2.2 (integration notes,
  Release 2.3). A later new layout should give the register core a `clk_core` cluster.
- Four rises from release 2.1 to 2.2 are traced to their causes (run `trace-1`), each
  with what a later layout should change:
  - The 26 `thresh` to multiplier paths that failed by up to 88.5 ps before repair start
    at `thresh[6]`. Global placement left it an SDFHx1 because the multiplier stayed
    near it, and the chain order then hung a 110.8 um scan hop on its output. What turned
    global placement is not known. Buffer long scan hops at the chain order, or order each
    leaf's chain by place, and resize after the chain order for loads.
  - Hold buffers rose from 478 to 770 at global route, where the hold repair went on
    inserting (79 to 479) after its worst endpoint had stopped moving, and 104 of them on
    the write data of `gen_bank[2]` are not explained. Stop that repair once the worst
    endpoint stays put, or finish hold in the routed ECO, and write the endpoints that
    the repair starts from.
  - The static drop rose from 0.33% to 0.51% because the tree put the `clk_core` leaf
    buffer of the SRAMs and six SRAM clock feeds within 1.3 um of each other, at a point
    of the grid with about twice the drop per microwatt. Spread those feeds over a few
    rows or place them beside a strap.
  - The `clk_reg` mean insertion rose by 55.2 ps at SS because the tree builder stacked
    two more buffer levels in place, which moves the `reg_*` port arcs of the views
    (integration notes, Release 2.2). Whether the spare gate of `spare_01`, its one new
    sink, caused it was not tested. Bound the tree's depth or check it after the tree
    stage.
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
sign-off's early checks on the placed DEF, the floorplan and scan target check, the
spare report on the placed layout with its planted faults (`make spare-report
spare-faults`), the GDS layer comparison on faults planted in a small synthetic
layout (`make gds-layers-faults`, with `PYTHON_EXE` naming a Python that has the klayout
module), and the register core's directed bench of release 2.3 with its planted fault
(`make eco-unlock-sim eco-unlock-sim-fault`). `make eco-signoff-ci`, which CI does not
run, takes the same sign-off items on the patched sources of release 2.3. `make signoff` builds release 2.3
from a clean checkout and runs everything named under Releases. The hand-off views are
in `build/views/` (`make views`, which `make signoff` runs on the changed database): GDS,
LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF, plain SDC of both modes, and
the hold report. `make help` lists the other
targets, and `doc/integration.rst` explains the views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification notes, integration notes, layout pictures |
| `model/` | bit-exact reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and simulation models, locked to those of release 1.1 |
| `tests/` | generated bench cases, model checks, scan and four-state netlist benches, the SRAM data-pin monitor and its planted fault, bad inputs of the own checks and the pin checks, the planted spare faults, the register core's directed bench of release 2.3 and its planted fault |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, SRAM placement, the pin table of release 1.1 and its placement, power grid, the spare plan and its placement, scan, clock tree with the SRAM clock branches, the `clk_half` balance, routed ECO, views, release 2.3's change on the routed database and the slack of its paths |
| `eco/` | release 2.3's patches of the RTL and constraints, release 2.2's checksums, the design file of the patched sources, the spares in use |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations (releases 2.2 and 2.3, each with its steady window), their shared settings, locked limits, pending list |
| `scripts/` | the project's own checks of targets that sign-off does not measure, the pin table, the spare plan and report, the LEF pin comparison, the grouping of failing paths before repair, the power split and the write-data gates' cost |
| `runs/` | table and records of the runs |
