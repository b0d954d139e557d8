# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Floorplan of the routed layout](doc/layout_floorplan.png)

*The routed block of run `signoff-4`, drawn by `make layout-floorplan-picture`: the
SRAMs labelled by unit and instance, the cells coloured by unit and each pin group
bracketed with its pin count. A cell whose flat name from synthesis carries no unit
takes, in rounds, the unit that most of its neighbours on shared signal nets have
(scan pins left out), and one that drives a clock net counts as clock tree. The
routed wires are in `doc/layout_routed.png`.*

**Release 1.0** is commit `4bd50b6`. `make signoff` from a clean checkout of it gave
`SIGNOFF PASS dlsync: 29 passed` (run `signoff-5`), every own check passed and every
hand-off view was built and read back. `signoff run signoff/dlsync.toml --release` on
that build gave `SIGNOFF PASS dlsync: 29 passed` (run `release-1`), with nothing
pending. The figures below come from run `signoff-4`, which judged the same layout, and
run `signoff-5` reproduced every recorded figure. Records are in `runs/`.

## Targets and results

Every figure comes from run `signoff-4` (RTL, constraints and layout scripts of commit
`f072cbd`, the same as in release 1.0): from the sign-off report, from the bench runs
inside it, or from the project's own checks on the same layout and parasitics. The
rows that name another run say so. Figures marked *estimate* rest on the SRAMs'
abstract, typical-only views (timing, power and the SRAMs' share of the IR drop).

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | all bench runs |
| Setup at SS with 5% OCV, both modes | met | +28.7 ps (func), +4,479.3 ps (shift), estimate | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +25.0, +15.3, +8.1 ps, estimate | sign-off `slack`, hold report of `make views` |
| Hold at TT, both modes | met | +15.3 ps | sign-off `slack` (items hold/func/TT, hold/shift/TT) |
| Hold-buffer area | under 10% of cell area | 0.41% (325 buffers, 0.17% on scan inputs) | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 70.1 ps worst (`clk_core` at SS), estimate | `make clock-report` |
| Insertion delay | at most 350 ps | 255.5 ps worst (`clk_core` at SS) | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps | 6.3 ps worst (SS) | `make clock-report` |
| SLVT share | at most 35% of cells | 9.84% | `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.00%, 1.400 | `make check-targets` in the CI run of commit `331bbfe` (same outline) |
| Die area at RTL freeze | at most 34,426 um2 | 34,425.6 um2 | sign-off `goals` |
| Static IR drop | 3% per rail, 1.5% of it in the block | VDD 0.91%, VSS 0.89%, estimate | sign-off `ir` |
| Signal and power layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power on M1, M2 (rails), M5 to M7 (straps), M8 and M9 (mesh and pins) | sign-off `routing`, `flow/pdn.tcl` |
| Mutants caught | 85% overall, 70% control | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 98.6%, 97.2% | sign-off `coverage` |
| Cells | about 50,000 placed | 37,355 placed (`TAPS` = 64, the largest) | sign-off `placement` |
| DRC, LVS | clean | clean (DRC on 71 of 352 windows) | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed | `make scan-shift` |
| No unknown control output after reset | none | none | `make xprop` |

The M7 straps carry power because M6 and M8 both run horizontally and must be joined,
and M7 allows no landing as wide as an M9 strap. They take 14.2% of the M7 tracks
(specification, Clock trees, power and hold).

## Status

RTL freeze: the RTL is frozen at commit `5974df2`. Later RTL changes need a reason from
a report, a review or a failing test. The outline at 56% utilization and aspect 1.4 is a
die of 218.70 x 157.41 um (34,425.6 um2) with a core of 214.38 x 153.09 um
(32,819.4 um2), kept in `flow/outline.mk` and held by the die-area goal of the limits.

Closed: every check of sign-off, at the release bars too, and every own check above,
so `signoff/pending` is empty. Since run `signoff-3`, the hold buffers fell from 4.33% to 0.41% of cell area
(margins set from the measured estimate error, chains reordered by clock leaf after
the tree, run `hold-1`), and the block's IR drop from 1.97% to 0.91% (own M5 straps
over the coefficient SRAMs), so the chip keeps over 1.5% of the 3%.

Weak points:

- Five mutants survive (8, 30, 100, 102, 106). No input sequence shows mutants 30,
  100, 102 and 106 at a port. Mutant 8 delays one `reg_ack` by a `clk_reg` cycle in
  test mode, which the interface sets no latency for, so no test written from it can
  fail. `tb/README.rst` gives each mutation and the argument step by step.
- The bench prints the strobe latency and throughput and leaves their limits to
  sign-off's goals, so the mutants check does not see a mutant that only adds latency.
- The cell count stays near 37,000 with `TAPS` at its largest value.
- The placer puts the input FIFO north-east of centre, not at the west edge of the
  plan, so the `dfe_*` wires cross the die inside their input budget.
- The DRC deck runs on 71 of the die's 352 windows, as sign-off draws them.
- The shift-mode models hold `scan_en` and `scan_mode` constant, so they do not time
  the switch between shift and capture, and the delivered functional constraints keep
  one Tcl `if` block that a reader without Tcl cannot take.
- The four-state check of the netlist reports the scan outputs without judging them,
  since in functional mode they carry the chains' last flip-flops.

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

It runs the model's checks, `signoff run signoff/dlsync.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks and the
equivalence of the synthesized and the placed netlist with the RTL, sign-off's early
checks on the placed DEF, and the floorplan and scan target check. `make signoff` builds
the layout from a clean checkout, runs the whole sign-off, the project's own checks and
the hand-off views (`build/views/`: GDS, LEF, Liberty of both modes at SS, TT and FF,
netlist, SPEF, constraints of both modes that a plain timer reads, and the hold report).
`make help` lists the other targets, and `doc/integration.rst` explains the views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `model/` | bit-exact reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and simulation models |
| `tests/` | generated bench cases, model checks, scan and four-state netlist benches, bad inputs of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, SRAM and pin placement, power grid, scan, clock tree, ECO, views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `runs/` | table and records of the runs |
