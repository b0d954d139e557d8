# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Routed layout](doc/layout_routed.png)

**Sign-off:** `make signoff` from a clean checkout of commit `0d2c3ee` gave
`SIGNOFF PASS dlsync: 29 passed` (run `signoff-3`, record in `runs/signoff-3.rst`).
The project's own checks of that run are listed below with their results.

## Targets and results

Every figure but one comes from run `signoff-3` (commit `0d2c3ee`): from the sign-off
report, from the bench runs inside it, or from the project's own checks that `make
signoff` ran on the same layout. The row that names another run says so. The table of all runs is `runs/runs.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | all bench runs |
| Setup at SS with 5% OCV, both modes | met | +17.4 ps (func), +4,521.5 ps (shift) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +18.3 ps worst (FF) | sign-off `slack` |
| Hold at TT, both modes | met | +30.7 ps | sign-off `slack` (items hold/func/TT, hold/shift/TT) |
| Hold-buffer area | under 10% of cell area | 4.33% | `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | 67.9 ps worst (`clk_core` at SS) | `make clock-report` |
| Insertion delay | at most 350 ps | 271.5 ps worst (`clk_core` at SS) | `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps | 4.6 ps worst (SS) | `make clock-report` |
| SLVT share | at most 35% of cells | 7.69% | `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.00%, 1.400 | `make check-targets` in the CI run of commit `331bbfe` (same floorplan as `0d2c3ee`) |
| Static IR drop | at most 3% per rail | VDD 1.78%, VSS 1.97% | sign-off `ir` |
| Signal and power layers | M1 to M7, M8 and M9 | signals on M2 to M7 | sign-off `routing` |
| Mutants caught | 85% overall, 70% control | 93%, 85% | sign-off `mutants` |
| RTL lines and branches covered | 90% | 98.6%, 97.2% | sign-off `coverage` |
| Cells | about 50,000 placed | 41,067 placed (`TAPS` = 64, the largest) | sign-off `placement` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Scan shift through all 16 chains | every chain shifts | passed | `make scan-shift` |
| No unknown control output after reset | none | none | `make xprop` |

The SRAMs have abstract, typical-only timing views, so every timing figure that involves
an SRAM path is an estimate.

## Status

RTL freeze: the RTL is frozen at commit `5974df2`. Later RTL changes need a reason from
a report, a review or a failing test. The outline at 56% utilization and aspect 1.4 is a
die of 218.70 x 157.41 um (34,425.6 um2) with a core of 214.38 x 153.09 um
(32,819.4 um2), kept in `flow/outline.mk`.

Closed: every check of sign-off and every own check above, in run `signoff-3`, so
`signoff/pending` is empty. Open items are weak points rather than misses: five
mutants survive because they change no output (reasoning in `tb/README.rst`), the
cell count stays near 41,000 with `TAPS` at its largest value, hold buffers on scan
inputs are 3.85% of cell area (more than the plan assumed), the DRC deck runs on a
sample of the die's windows as sign-off draws them, and the timing models cover the
functional mode only.

The design is one flat level, so there is no hierarchy to time flat. The four-state
check of the netlist reports the scan outputs without judging them, since in functional
mode they carry the chains' last flip-flops. Hold at TT has no script of the project's
own, because sign-off's slack check times TT in both modes.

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
the hand-off views (`build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC). `make help` lists the other targets, and `doc/integration.rst` explains the views.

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
