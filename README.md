# Dolina-DLSYNC

Dolina-DLSYNC (top module `dlsync`) is the downlink timing synchronizer of a 5G TDD
handset modem. It takes four receive antennas at twice the chip rate from the digital
front end, correlates them against a stored preamble, finds the frame timing from a
two-dimensional energy window, reports it on the north port, and hands a time-aligned,
fractionally resampled stream to the FFT on the east port. It is one flat block in
ASAP7 with 11 SRAMs, closed at 1,062.5 MHz at the SS corner. The modem carries two
instances, one per component carrier.

![Placed layout](doc/layout_placed.png)

**The design is not signed off.** See "Status" below and `signoff/pending`.

## Targets and results

Each figure names the commit and run that produced it (records in `runs/`).

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Sustained throughput | 983.04 Msample/s | 983.04 | f1708de, bench `workload` |
| Strobe latency after the window's last sample | at most 30 `clk_core` cycles | 24 | f1708de, all bench runs |
| Mutants caught | 85% overall, 70% control | 90%, 80% | f1708de, sign-off `mutants` |
| RTL line and branch coverage | 90% | passed | f1708de, sign-off `coverage` |
| Placed setup, `clk_core`, SS, 5% OCV | no worse than -47 ps | -32.4 ps | d5b604a, `place-1` |
| Utilization, aspect | 56%, 1.4 | 55.9%, 1.40 | d5b604a, `place-1` |
| Cells | about 50,000 placed | 33,041 at synthesis, 41,689 instances placed | d5b604a, `place-1` |
| Setup at SS, hold at SS, TT and FF, both modes | met | not run yet | |
| Hold-buffer area | under 10% | not run yet | |
| Clock skew, insertion, `clk_core`/`clk_half` match | 80, 350, 25 ps | not run yet | |
| SLVT share | at most 35% | 16.8% after placement | d5b604a, `place-1` |
| Static IR drop | at most 3% per rail | not run yet | |

## Status

Closed: specification, reference model, RTL of every unit, testbench (nine runs pass on
the RTL in the four-state simulator and in Verilator), mutants and coverage, constraints of
both modes, the flow through placement with scan, and its checks.

Open: clock tree, routing, GDS and a whole sign-off run; the re-pipelined timing
controller; see `signoff/pending` for every listed miss.

## Using it

The tools that the project needs are the `signoff` command, which is the sign-off of the
project, Verilator, OpenROAD-flow-scripts with the ASAP7 platform, Python 3 with NumPy and
pytest, and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the model's checks, `signoff run signoff/dlsync.toml --only lock,design,bench,mutants`,
the flow through placement with its checks and the equivalence check, sign-off's early
checks on the placed DEF, and the floorplan and scan target check. `make help` lists the
other targets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and simulation models |
| `tests/` | generated bench cases, model checks, bad inputs of the project's own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, SRAM and pin placement, power grid, scan and flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `runs/` | table and records of the runs |
