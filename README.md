# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Floorplan of the routed layout](doc/layout_floorplan.png)

*The routed block of release 1.0 (run `signoff-4`), drawn by `make layout-floorplan-picture`:
the SRAMs labelled by unit and instance, the cells coloured by unit and each pin group
bracketed with its pin count. A cell whose flat name from synthesis carries no unit
takes, in rounds, the unit that most of its neighbours on shared signal nets have
(scan pins left out), and one that drives a clock net counts as clock tree. The
routed wires are in `doc/layout_routed.png`. Release 1.1 adds 29 cells to this layout
and moves none.*

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.0 | `4bd50b6` | `signoff-5`, `release-1` | first release |
| 1.1 | `c8cc43f` | `signoff-7`, `release-2` | `scan_out` is 0 while `scan_mode` is low and `ID` reads 0x444C_5302, by an ECO on the routed 1.0 database. The bench fails a late strobe and a low sustained rate itself. The shift models time `scan_en`, and both delivered constraint files are plain SDC. |

Release 1.1 keeps the RTL, constraints and layout scripts of release 1.0, so `make
layout` rebuilds the 1.0 database exactly (runs `signoff-6` and `signoff-7`: both
pictures byte for byte as committed). `make eco-layout` then applies the patches in
`eco/` to a copy of the sources (`build/eco/src`), synthesizes the patched RTL and runs
the ECO, `flow/eco_release.tcl`, on the routed 1.0 database. It writes the final
database, DEF, netlist and GDS of 1.1 under `build/eco/flow`. `make signoff` does both,
runs `signoff/dlsync.toml` on 1.0 and `signoff/dlsync_eco.toml` on 1.1, the project's
own checks on both databases, the slack report of the paths that the ECO touched
(`make eco-paths`) and the views of 1.1 (`build/views-1.1`). `make views` still builds
the views of 1.0. To rebuild release 1.0 as it was handed over, with its own bench and
views, check out commit `4bd50b6` and run `make signoff` there.

## Targets and results

Release 1.1's figures come from run `eco-3` (commit `d4987b3`, the ECO's whole
sign-off run with `--record`, and the project's own checks on the same layout and
parasitics), and those of release 1.0 from run `signoff-4` (commit `f072cbd`, whose RTL,
constraints and layout scripts release 1.0 kept), which judged the layout that
`signoff-5` and `signoff-6` rebuilt. Run `signoff-7` reproduced every recorded figure of
both. Figures marked *estimate* rest on the SRAMs' abstract, typical-only views (timing,
power and the SRAMs' share of the IR drop).

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | 983.04 | bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | 25 to 26 | every bench run, which now fails past 30 |
| Setup at SS with 5% OCV, both modes | met | +28.7 ps (func), +4,479.4 ps (shift), estimate | +28.7, +4,479.3 ps, estimate | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +25.0, +15.3, +8.1 ps, estimate | +25.0, +15.3, +8.1 ps, estimate | sign-off `slack` |
| Hold-buffer area | under 10% of cell area | 0.41% (325 buffers, 0.17% on scan inputs) | the same | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 70.1 ps worst (`clk_core` at SS), estimate | 70.1 ps, estimate | `make clock-report` |
| Insertion delay | at most 350 ps | 255.4 ps worst (`clk_core` at SS) | 255.5 ps | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps | 5.9 ps worst (SS) | 6.3 ps | `make clock-report` |
| SLVT share | at most 35% of cells | 9.83% | 9.84% | `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.00%, 1.400 | the same | `make check-targets` in the CI run of commit `331bbfe` (same outline) |
| Die area at RTL freeze | at most 34,426 um2 | 34,425.6 um2 | the same | sign-off `goals` |
| Static IR drop | 3% per rail, 1.5% of it in the block | VDD 0.91%, VSS 0.89%, estimate | the same | sign-off `ir` |
| Signal and power layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power on M1, M2 (rails), M5 to M7 (straps), M8 and M9 (mesh and pins) | the same | sign-off `routing`, `flow/pdn.tcl` |
| Mutants caught | 85% overall, 70% control | 93%, 85% | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 98.6%, 97.2% | 98.6%, 97.2% | sign-off `coverage` |
| Cells | about 50,000 placed | 37,384 placed (`TAPS` = 64, the largest) | 37,355 | sign-off `placement` |
| DRC, LVS | clean | clean (DRC on 71 of 352 windows) | the same | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed | passed | `make scan-shift` |
| No unknown control output after reset | none | none | none | `make xprop` |
| `scan_out` outside test mode | 0 (release 1.1) | 0 in all 800 cycles watched, while the chains shift | unknown (not judged) | `make xprop` with `+scan_out_zero` |
| ECO: start cells moved, removed or resized | none | none (29 cells added) | not an ECO | sign-off `frozen`, `goals` |
| ECO: rerouted nets | the 62 that the ECO touches | 62 | not an ECO | sign-off `frozen`, `goals` |

The M7 straps carry power because M6 and M8 both run horizontally and must be joined,
and M7 allows no landing as wide as an M9 strap. They take 14.2% of the M7 tracks
(specification, Clock trees, power and hold).

## Status

Release 1.0 (commit `4bd50b6`) was signed off by `make signoff` from a clean checkout
(`SIGNOFF PASS dlsync: 29 passed`, run `signoff-5`) and `signoff run signoff/dlsync.toml
--release` (run `release-1`). Release 1.1 (commit `c8cc43f`) is signed off: `make
signoff` from a clean checkout of it gave `SIGNOFF PASS dlsync: 30 passed` for the
rebuilt 1.0 and `SIGNOFF PASS dlsync-eco: 31 passed` for the ECO, with every own check
passed on both databases, the slack report of the touched paths and the views of 1.1
built and read back (run `signoff-7`). `signoff run signoff/dlsync_eco.toml --release`
on that build gave `SIGNOFF PASS dlsync-eco: 31 passed` (run `release-2`). `signoff/pending` is empty.

Closed: every target in the table above, for both releases, and every sign-off check,
at the release bars too. Open: nothing is pending. What is not judged or only partly
judged is listed under weak points below, each with its reason.

RTL freeze: the RTL is frozen at commit `5974df2`, and release 1.1 changes it only by the
patch in `eco/`. The outline at 56% utilization and aspect 1.4 is a die of 218.70 x
157.41 um (34,425.6 um2) with a core of 214.38 x 153.09 um (32,819.4 um2), kept in
`flow/outline.mk` and held by the die-area goal of the limits.

The ECO holds every untouched routed net as fixed wiring while the router works, so the
1.1 DEF differs from that of 1.0 in the 62 nets that the ECO touches and in no other
(run `eco-2`). Its own targets in `signoff/dlsync_eco.toml` come from the ECO's diff:
29 cells added, none removed, resized or moved, 62 nets rerouted. The slack of every
touched path stays large: `make eco-paths` gives at least +175.5 ps of setup at SS and
+28.5 ps of hold at FF in the functional mode, and +5,408 ps and +58.2 ps at the scan
outputs in shift mode (run `eco-3`, `build/eco/flow/reports/asap7/dlsync/base/eco_paths.txt`).

Weak points:

- Five mutants survive (8, 30, 100, 102, 106). No input sequence shows mutants 30,
  100, 102 and 106 at a port. Mutant 8 delays one `reg_ack` by a `clk_reg` cycle in
  test mode, which the interface sets no latency for, so no test written from it can
  fail. `tb/README.rst` gives each mutation and the argument step by step. The new
  latency and rate checks do not see them either, since none moves a strobe or a
  transfer.
- The strobe latency check leaves the specification's margin of four cycles, so a
  change that adds up to four cycles passes. The rate check rounds each time sample to
  its input period, which holds while the east port strays by less than two
  `clk_core` periods (1.88 ns). The workload strays by 1.743 ns, so the margin is
  0.14 ns, and a design with more jitter fails as "throughput not measured".
- The planted input stall also corrupts values, so sign-off's bench item alone would
  fail on it without the rate check. Two more fault entries require the checks' own
  messages. They run in the 1.0 configuration only, with the same bench file.
- The cell count stays near 37,000 with `TAPS` at its largest value.
- The placer puts the input FIFO north-east of centre, not at the west edge of the
  plan, so the `dfe_*` wires cross the die inside their input budget.
- The DRC deck runs on 71 of the die's 352 windows, as sign-off draws them. In run
  `eco-3` three draws of those windows (the default and seeds 2 and 3) held 19 of the
  29 new cells and passed, and the other ten were under no drawn window.
- The shift constraints keep the asynchronous crossings false in a capture cycle, so
  their hold is not timed there (integration notes, Scan shift models).
- The four-state check judges the scan outputs only where it is asked to
  (`+scan_out_zero`, set by `make eco-own-checks`), because release 1.0 leaves them
  ungated. On the 1.0 netlist it fails, as `make own-checks-faults` shows.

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

It runs the model's checks, `signoff run --only lock,design,bench,coverage,mutants` on
both configurations (release 1.1 on the patched copy of the sources), the flow through
placement with its checks and the equivalence of the synthesized and the placed netlist
with the RTL, sign-off's early checks on the placed DEF, and the floorplan and scan
target check. `make signoff` builds both releases from a clean checkout and runs
everything named under Releases. The hand-off views of 1.1 are in `build/views-1.1/`
(`make eco-views`) and those of 1.0 in `build/views/` (`make views`): GDS, LEF, Liberty
of both modes at SS, TT and FF, netlist, SPEF, plain SDC of both modes, and the hold
report. `make help` lists the other targets, and `doc/integration.rst` explains the
views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `model/` | bit-exact reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and simulation models |
| `tests/` | generated bench cases, model checks, scan and four-state netlist benches, bad inputs of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, SRAM and pin placement, power grid, scan, clock tree, routed ECO, release 1.1 ECO, views |
| `eco/` | the patches of release 1.1, which `make eco-sources` applies to a copy of the sources |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both releases, their shared settings, locked limits, pending list |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `runs/` | table and records of the runs |
