# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Routed layout](doc/layout_routed.png)

**The design is not signed off.** The last whole sign-off run is named below with its
verdict, and `signoff/pending` lists what is open.

## Targets and results

Each figure names the commit of the layout and the run that produced it. The records
are in `runs/`, and `runs/runs.rst` has the table of runs.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | 22ccf3c, `signoff-1` (bench `workload`) |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 25 to 26 | 22ccf3c, `signoff-1` (all bench runs) |
| Setup at SS with 5% OCV, both modes | met | +32.8 ps (func), +4,507.7 ps (shift) | 22ccf3c, `signoff-1` |
| Hold at SS, TT and FF, both modes | met | +17.9 ps worst (FF) | 22ccf3c, `signoff-1` |
| Hold at TT, both modes | met | +28.6 ps (func), +28.5 ps (shift) | 22ccf3c, `signoff-1` |
| Hold-buffer area | under 10% of cell area | 4.41% | route-3 layout, `make hold-report` |
| Clock skew per domain, SRAM pins included | at most 80 ps | `clk_core` 104 / 87 / 78.6 ps (SS / TT / FF): **missed** | route-3 layout, `make clock-report` |
| Insertion delay | at most 350 ps | 286 ps at most | route-3 layout, `make clock-report` |
| `clk_core` to `clk_half` insertion | within 25 ps | 10 to 12 ps | route-3 layout, `make clock-report` |
| SLVT share | at most 35% of cells | 9.15% | route-3 layout, `make vt-share` |
| Starting utilization, aspect | 56%, 1.4 | 56.0%, 1.40 | 22ccf3c, `make check-targets` |
| Static IR drop | at most 3% per rail | 1.95% | 22ccf3c, `signoff-1` |
| Signal and power layers | M1 to M7, M8 and M9 | M2 to M7 signal | 22ccf3c, `signoff-1` |
| Mutants caught | 85% overall, 70% control | 93%, 85% | 22ccf3c, `signoff-1` |
| RTL lines and branches covered | 90% | 98.6%, 97.2% | 22ccf3c, `signoff-1` |
| Cells | about 50,000 placed | 41,004 placed (`TAPS` = 64, the largest) | 22ccf3c, `signoff-1` |
| DRC | no class beyond a stock block's | 2 rules in the power grid: **failed** | 22ccf3c, `signoff-1` |

The SRAMs have abstract, typical-only timing views, so every timing figure that involves
an SRAM path is an estimate.

## Status

RTL freeze: the RTL is frozen at commit `5974df2`. Later RTL changes need a reason from
a report, a review or a failing test. The outline at 56% utilization and aspect 1.4 is
then a die of 218.70 x 157.41 um (34,425.6 um2) and a core of 214.38 x 153.09 um
(32,819.4 um2), kept in `flow/outline.mk`.

Closed: specification and review table, reference model, RTL of every unit, testbench
(nine runs, in the four-state simulator and in Verilator), coverage and mutants, the
constraints of both modes, the flow from synthesis to a routed and filled GDS with scan,
SRAM clock advance and an ECO stage, the project's own checks, and the hand-off views.

Open, from `signoff-1`:

- DRC in the power grid (M7 width and V6 spacing where the grid climbed from M6 to M9).
  The grid now has narrow M7 straps; the run that judges it follows.
- `clk_core` skew with the SRAM clock pins included misses 80 ps at SS and TT, because
  the SRAM clock pins are driven about 61 ps ahead of the flip-flops to keep 27 ps of
  advance at FF (see `runs/route-3.rst`).
- `runs/signoff.csv` had no row yet for the record check.

The design is one flat level, so there is no hierarchy to time flat. The four-state
check of the netlist reports the scan outputs without judging them, since in functional
mode they carry the chains' last flip-flops.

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
the hand-off views. `make help` lists the other targets.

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
