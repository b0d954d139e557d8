Runs
====

One row per flow or sign-off run that decided something. Slack figures are in
ps at the SS corner unless stated. The record of each run is in the file of
its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (clk_core)
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - d5b604a
     - detailed placement
     - -32.4
     - -71.4 (all clocks -366.5)
     - not timed
     - 0.0995 (global placement)
     - not routed
     - 5,354.5 at synthesis
   * - synth-2
     - 5974df2
     - synthesis
     - +4 (estimate)
     - 0
     - not timed
     - not placed
     - not routed
     - 5,057 cells + 12,915 SRAM (17,972 total)
   * - route-1
     - 2f5ed2a without its fixes
     - GDS
     - not recorded
     - not recorded
     - -23.7 (shift, SS)
     - 19 to 29 edges
     - 1
     - not recorded
   * - route-2
     - 5974df2 (RTL)
     - GDS, ECO
     - met
     - 0
     - met
     - 0
     - 0
     - not recorded
   * - route-3
     - 5974df2 (RTL), 2f5ed2a (flow)
     - GDS, ECO
     - +32.8
     - 0
     - +17.9 (FF)
     - 0
     - 0
     - 6,597
   * - signoff-1
     - 22ccf3c
     - whole sign-off run
     - +32.8
     - 0
     - +17.9 (FF)
     - 0
     - 1,122 markers (M7.W.2, V6.S)
     - 6,597.2
   * - signoff-2
     - c76101a
     - whole sign-off run
     - +21.3
     - 0
     - +18.1
     - 0
     - 0
     - 6,614.8
   * - signoff-3
     - 0d2c3ee
     - make signoff, SIGNOFF PASS
     - +17.4
     - 0
     - +18.3 (FF)
     - 0
     - 0
     - 6,616.7
   * - hold-1
     - f8b5ca2
     - layout of signoff-3 rebuilt, sign-off slack and IR, hold analysis
     - +17.4
     - 0
     - +18.3 (FF)
     - 0
     - not run
     - 6,616.7
   * - route-4
     - f072cbd without its last fix
     - GDS, whole sign-off run failed (equiv, power, IR)
     - +20.2
     - 0
     - +7.9 (FF)
     - 0
     - not judged
     - not recorded
   * - route-5
     - f072cbd
     - GDS, ECO
     - +28.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 6,333.8
   * - signoff-4
     - f072cbd (layout of route-5)
     - whole sign-off run with --record, SIGNOFF PASS
     - +28.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 6,333.8
   * - signoff-5
     - 4bd50b6
     - make signoff from a clean checkout, SIGNOFF PASS, own checks and views passed
     - +28.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 6,333.8
   * - release-1
     - 4bd50b6 (build of signoff-5)
     - signoff run --release, SIGNOFF PASS
     - +28.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 6,333.8
   * - signoff-6
     - 07798d5 (layout of release 1.0, rebuilt)
     - whole sign-off run, failed power and IR on a bench in change; passed them with the bench of bench-2
     - +28.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 6,333.8
   * - bench-2
     - 42a0ab0
     - bench, coverage, mutants and faults, passed
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not placed
   * - eco-1
     - 566106c, work tree
     - release 1.1 ECO on the 1.0 database, sign-off failed electrical and exceptions
     - +28.7
     - 0
     - +8.1 (FF)
     - not reported
     - 0
     - not recorded
   * - eco-2
     - ee539aa
     - ECO with ``scan_mode`` buffers, sign-off stopped early, 3 untouched nets rewired
     - +28.7
     - 0
     - +8.1 (FF)
     - not reported
     - not reached
     - 6,336.5
   * - eco-3
     - d4987b3
     - ECO with untouched nets held, whole sign-off with --record, failed only its fault entries' names
     - +28.7
     - 0
     - +8.1 (FF)
     - not reported
     - 0
     - 6,336.5
   * - views-2
     - work tree after 5792151
     - views of the 1.0 layout and of the ECO database, read back
     - not timed
     - not timed
     - +25.0, +15.2, +8.1 (driven)
     - not routed here
     - not routed here
     - not recorded
   * - signoff-7
     - c8cc43f
     - make signoff of both releases from a clean checkout, SIGNOFF PASS for both, own checks and views of 1.1 passed
     - +28.7
     - 0
     - +8.1 (FF)
     - not reported (ECO)
     - 0
     - 6,333.8 (1.0), 6,336.5 (1.1)
   * - release-2
     - c8cc43f (build of signoff-7)
     - signoff run --release on release 1.1, SIGNOFF PASS
     - +28.7
     - 0
     - +8.1 (FF)
     - not reported (ECO)
     - 0
     - 6,336.5
   * - steady-1
     - c8cc43f (build of signoff-7)
     - sign-off's power over the workload's steady window on release 1.1, 84.0 mW (estimate)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,336.5
   * - sources-2
     - 22715ce
     - sign-off's lock, design, bench, coverage and mutants on the RTL of release 2.0, all passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - route-6
     - 300c3b6, d20e8da
     - first gated layouts; overflow of 2 and 3 edges on M6, utilization 57.19% with a write register for each energy bank
     - +29.1 (flow's report)
     - 0
     - +9.5 (FF)
     - 2, 3 edges
     - 0 (router)
     - 6,434 (routed)
   * - route-7
     - 22715ce
     - a tenth of M6 held back, routed; sign-off timing and layout passed, logic power 10.73 mW over its goal
     - +28.1
     - 0
     - +9.4 (FF)
     - 0 (23 edges with a fifth)
     - 0 (router)
     - 6,722.4
   * - route-8
     - 22715ce with trial hooks
     - gates started at ICGx8DC and a full reroute after repair; logic 10.80 mW and one clock slew over, not kept
     - +19.0
     - 0
     - +9.8 (FF)
     - 0 after the full reroute (2 edges before)
     - 0 (router)
     - 6,693.8
   * - route-9
     - 322110c
     - lockup latches moved beside their clock leaf; skew 73.9 ps with SRAM pins, sign-off timing and layout passed
     - +21.7
     - 0
     - +11.4 (FF)
     - 0
     - 0 (router)
     - 6,727.2
   * - route-10
     - 322110c with the pins of release 1.1
     - every pin placed at its 1.1 position; 3 to 4 edges over after the repairs at global route, not closed
     - not timed
     - not timed
     - not timed
     - 3, 4 edges
     - not routed
     - not measured
   * - signoff-8
     - 322110c
     - whole sign-off with --record, SIGNOFF OPEN (logic power goal open), own checks passed
     - +21.7
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 6,727.2
   * - signoff-9
     - 69cfeb0
     - make signoff from a clean checkout, SIGNOFF OPEN (logic power goal open), own checks, steady-window power (steady-2, 54.22 mW) and views
     - +21.7
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 6,727.2
   * - release-3
     - 69cfeb0 (build of signoff-9)
     - signoff run --release on release 2.0, SIGNOFF FAIL on the open logic power goal alone
     - +21.7
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 6,727.2
   * - route-11
     - ec874de
     - register clock gates from synthesis (65 gates, 367 bits); routed with no violation, logic power 10.32 mW
     - +28.2
     - 0
     - +10.8 (FF)
     - 0
     - 0 (router)
     - 6,658.3
   * - route-12
     - ec874de with the pins of release 1.1
     - every pin at its 1.1 position; routed with no violation, but 26.9% SLVT and logic power 10.75 mW
     - +32.1
     - 0
     - +8.7 (FF)
     - 0
     - 0 (router)
     - 6,760.4
   * - signoff-10
     - ec874de (layout of route-11)
     - whole sign-off with --record, SIGNOFF PASS, own checks passed
     - +28.2
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 6,658.3
   * - signoff-11
     - 31113fa
     - make signoff from a clean checkout beside the lock, SIGNOFF PASS, own checks, steady-window power (steady-3, 53.70 mW) and views
     - +28.2
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 6,658.3
   * - release-4
     - 31113fa (build of signoff-11)
     - signoff run --release on release 2.0, SIGNOFF PASS
     - +28.2
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 6,658.3
   * - pins-1
     - c8cc43f rebuilt; sign-off frozen on main
     - release 1.1 rebuilt byte for byte, pins tabled; frozen check with the written start 4 of 4 on it, failed with one pin moved
     - not timed
     - not timed
     - not timed
     - as release 1.1
     - as release 1.1
     - as release 1.1
   * - pins-2
     - 326608a on route-17's placement
     - make pin-faults: each planted pin fault failed its check, the table passed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not timed
   * - route-13
     - 47354a2 with the pin table of de18b3f
     - the pins of 1.1 at 8 threads; route-12's figures to the last digit, 26.87% SLVT, logic 10.75 mW
     - +32.1
     - 0
     - +8.7 (FF)
     - 0
     - 0 (router)
     - 6,760.4
   * - route-14
     - route-13 with scan flops sizable (71f8686)
     - 10.95% SLVT, logic 10.43 mW
     - +25.2
     - 0
     - +9.1 (FF)
     - 0
     - 0 (router)
     - 6,687.1
   * - route-15
     - route-14 with power recovery after global route
     - the recovery changed no cell, logic 10.43 mW; not kept
     - +18.4 (flow)
     - 0
     - +9.3 (FF, flow)
     - 0
     - 0 (router)
     - 6,685.3
   * - route-16
     - 71f8686 with 2a1509e
     - 17.49% SLVT, logic 10.45 mW, two SRAM clock pins 25.4 and 25.5 ps ahead at FF
     - +28.5
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router)
     - 6,789.0
   * - route-17
     - 3491d0d (layout of release 2.1)
     - 19.49% SLVT, logic 10.445 mW, every SRAM clock pin 30.0 ps or more ahead at FF
     - +46.3
     - 0
     - +8.3 (FF)
     - 0
     - 0 (router)
     - 6,762.8
   * - signoff-12
     - 3491d0d (layout of route-17)
     - whole sign-off with --record, SIGNOFF PASS with the pins held (frozen 4 of 4), own checks passed
     - +46.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 6,762.8
   * - signoff-13
     - 0e50635
     - make signoff from a clean checkout beside the lock, SIGNOFF PASS, own checks, steady-window power and views
     - +46.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 6,762.8
   * - release-5
     - 0e50635 (build of signoff-13)
     - signoff run --release on release 2.1
     - +46.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 6,762.8
   * - sram-data-1
     - 7fcb6e6
     - make sram-data and sram-data-faults on the RTL: no data-pin change at an idle SRAM over nine bench runs; fails at the four energy banks on their gates stuck open
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - signoff-14
     - 313940c
     - make signoff from a clean checkout on a replaced machine, SIGNOFF PASS (record 21 of 21), own checks, steady-window power and views
     - +46.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 6,762.8
   * - clock-1
     - 313940c (flow of f065571)
     - clock-tree stage and global route of release 2.1 again, with history_gate above its delay buffer and two other variants, 4 threads
     - +27.0 at global route (kept variant)
     - 0
     - +9.0 (FF)
     - not routed
     - not routed
     - not measured
   * - gates-1
     - 313940c (build of signoff-14)
     - make gate-cost on release 2.1: the energy banks' write-data gates cost 1.9 and 3.7 uW and save 3.8 and 7.7 uW over the workload and the steady window
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - clock-2
     - 313940c (flow of f6ef43e)
     - clk_half balance on release 2.1's routed database, then the ECO and final stages: 21.2 to 2.9 ps at SS
     - +46.3
     - 0
     - +8.3 (FF)
     - 0
     - not run
     - 6,762.8
   * - spares-1
     - 73d2a08, 19 clusters of a first plan
     - sign-off's early check on the placed layout with spares, the spare gate's enable and output taken six ways
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - route-18
     - 2477c8e
     - make gds final-report of release 2.2, 8 threads: 40,391 design cells and 408 spare cells in 17 clusters; SLVT 7.10% of the design's cells
     - +23.7 (flow)
     - 0
     - +7.8 (FF, flow)
     - 0
     - 0
     - 6,857.7
   * - spares-2
     - 2477c8e (layout of route-18)
     - whole sign-off of route-18: all passed but equiv (18 spare flops undecided) and record; equiv passes with the spare gates held open
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - signoff-15
     - 011a9c4 (layout of route-18)
     - whole sign-off with --record, SIGNOFF PASS; own checks and views
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - signoff-16
     - 39fb6ce
     - make signoff from a clean checkout: layout equal to route-18 byte for byte, SIGNOFF PASS (record 21 of 21), own checks, steady window and views passed; make gate-cost stopped on the spare tie cells, exit 2
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - release-6
     - 39fb6ce (build of signoff-16)
     - signoff run --release, SIGNOFF PASS
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - signoff-17
     - 42407f1
     - make signoff from a clean checkout beside the lock, SIGNOFF PASS (record 21 of 21), own checks, steady-window power (steady-5), gate cost and views; layout equal to route-18 byte for byte
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - release-7
     - 42407f1 (build of signoff-17)
     - signoff run --release on release 2.2, SIGNOFF PASS
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - unlock-sim-1
     - 26eb5f1
     - make eco-unlock-sim and eco-unlock-sim-fault: the register core's directed bench passes 15 checks on release 2.3's patched RTL and fails at the event-wins check with the clear winning
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - xprop-status-1
     - 26eb5f1 (netlist of release 2.2)
     - make xprop and xprop-faults: STATUS reads 0x00000000 with no bit unknown after reset; fails at bit 11 with the read data flop's D open
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 6,857.7
   * - bench-23
     - 1193cc7
     - sign-off's lock, design, bench, coverage and mutants on release 2.3's patched sources with the run unlock, all passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - spares-3
     - 42407f1 (build of signoff-17)
     - release 2.2's sign-off timing read for the spare flops: none clocked in functional mode, all 34 in shift mode, at SS, TT and FF
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - trace-1
     - 42407f1 (build of signoff-17), 0e50635 (a build of release 2.1)
     - the four rises of release 2.2 traced from its reports and databases; nothing changed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco-4
     - df0f239
     - the metal-only change of release 2.3 on a rebuilt release 2.2: 15 spares in use, 25 nets rerouted, router 0 violations, no cell added, removed, resized or moved; partial sign-off passed
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - signoff-18
     - df0f239 with the sources of fcaa74a
     - whole sign-off of release 2.3 on eco-4's layout with --record, SIGNOFF PASS (30 checks)
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - signoff-19
     - 12213ab
     - make signoff of release 2.3 from a clean checkout beside the lock: release 2.2 rebuilt to its checksums, the change, SIGNOFF PASS (record 21 of 21), own checks, changed paths, mask layers, steady-window power, gate cost, views and LEF pins passed; routed DEF equal to eco-4's
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - release-8
     - 12213ab (build of signoff-19)
     - signoff run signoff/dlsync_eco.toml --release, SIGNOFF PASS
     - +33.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,857.7
   * - sram-data-2
     - e98c3a2
     - no data-pin change at an idle SRAM over the ten bench runs of release 2.3's patched RTL
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - spares-4
     - 66e293c (placement), 0b1f1cf (settings)
     - release 3.0's spare plan: 9 clusters from run synth-3's 31.2 um2 below 57.00%, a clk_core cluster in the register core, farthest cell 67.9 um, bound 72 um; a placement for the spares alone, spare report and spare faults (10 of 10) passed
     - +35.0 (placed, ideal clocks, not judged)
     - -285.1 (two scan lockup paths, not judged)
     - not timed
     - not routed
     - not routed
     - 5,631.5 at synthesis
   * - ir-1
     - b7bf73d, on the build of signoff-19 (12213ab)
     - the final report's static drop of release 2.3 (5.49% VDD, 5.78% VSS at default activity and the slow corner) traced item by item; make drop-report with the workload's activity, the typical supply and the assumed SRAM power gave 47.39 mW and 0.49% and 0.68% at sign-off's worst pins, against sign-off's 0.42% and 0.51%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - bench-30
     - 7437e8b, 384a593
     - sign-off's lock, design, bench, coverage, mutants and faults on release 3.0's RTL at 1,125 and 1,062.5 MHz, all passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - unlock-sim-2
     - 29897ea
     - make unlock-sim and unlock-sim-fault on rtl/: 15 of 15 checks with ID 0x444C_5305, and 4 wrong at the event-wins check with the clear winning
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - sram-data-3
     - 29897ea
     - no data-pin change at an idle SRAM over the ten bench runs of release 3.0's RTL at both grades; fails at the four energy banks on their gates stuck open
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - synth-3
     - c66c5a1
     - release 3.0's RTL synthesized at 888.9 ps: 35,579 cells, area 18,284.2 um2 with the SRAMs, met by synthesis's estimate with 0 ps to spare; 56.90% before spares
     - 0 (estimate)
     - not timed
     - not timed
     - not placed
     - not routed
     - 5,631.5 at synthesis
   * - route-19
     - c66c5a1
     - first layout at 888.9 ps with release 2.2's steps: 12 endpoints failing before repair (worst -34.7, correlator), none into an SRAM pin; closes in the flow, so the SRAM places and advance stay
     - +17.3 (flow)
     - 0.0
     - +2.8 (FF, flow)
     - 0
     - 0
     - 6,756.8
   * - route-20 to route-23
     - ea7a32f, 9f2e5f4 and drafts
     - hold repair in rounds after the tree and at global route, then nine spare clusters: rounds after the tree left 91 to 97 endpoints for the routed ECO (324 to 468 buffers), so the tree stage keeps one call
     - +13.3 to +21.3 (flow)
     - 0.0
     - +7.9 to +8.7 (FF, flow)
     - 0
     - 0
     - 6,799.7 to 6,829.3
   * - route-24
     - 424d2c2
     - hold in rounds at global route and in the routed ECO: 381 hold buffers; worst drop at a clk_core leaf buffer, SRAM clock feeds still five within 5 um
     - +21.0 (flow)
     - 0.0
     - +7.9 (FF, flow)
     - 0
     - 0
     - 6,812.3
   * - signoff-20
     - 424d2c2
     - whole sign-off of route-24 at 1,125 MHz: every check passed but record (figures of release 2.2 in runs/signoff.csv); 48.37 mW, logic 11.23 mW, 0.53% drop
     - +25.7
     - 0.0
     - +7.9 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,812.3
   * - route-25, route-26
     - aa0086c (route-26 on cdbfe61, same DEF)
     - release 3.0's layout: SRAM clock feeds 5 um apart, at most three within 5 um; 63 long scan hops buffered; 433 hold buffers; clk_reg 3 to 4 levels; SRAM input pins +77.8 before repair and +96.5 at the end
     - +17.5 (flow)
     - 0.0
     - +8.8 (FF, flow)
     - 0
     - 0
     - 6,815.2
   * - signoff-21
     - cdbfe61
     - signoff run signoff/dlsync.toml --record on route-26: SIGNOFF PASS dlsync, 30 passed; 48.34 mW, logic 11.20 mW, 0.51% drop at clkbuf_leaf_9_clk_core
     - +25.3
     - 0.0
     - +8.7 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,815.2
   * - signoff-22
     - cdbfe61
     - signoff run signoff/dlsync_1062.toml --record on route-26: SIGNOFF PASS dlsync-1062, 30 passed; 47.86 mW, logic 10.71 mW
     - +77.6
     - 0.0
     - +8.7 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,815.2
   * - ir-2
     - cdbfe61
     - the final report's drop on release 3.0's layout (6.72% and 9.51% at 91.13 mW, default activity) against make drop-report's workload mode (0.64% and 0.59% at 48.36 mW) and sign-off's 0.51% and 0.48% at 48.34 mW, all three worst at one leaf buffer but the final report's
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - signoff-23
     - f32eabd
     - make signoff from a clean clone with an empty build folder: layout equal to route-25's, SIGNOFF PASS dlsync and dlsync-1062 (31 passed each, record 21 of 21), own checks, steady window 54.82 and 54.12 mW, gate cost, views of both grades, lef-pins 346 of 346; git status clean; 61.3 minutes
     - +25.3 (1,125 MHz), +77.6 (1,062.5 MHz)
     - 0.0
     - +8.7 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,815.2
   * - release-9, release-10
     - f32eabd
     - signoff run --release of dlsync and dlsync-1062 on signoff-23's build: SIGNOFF PASS, 31 passed each
     - +25.3, +77.6
     - 0.0
     - +8.7 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,815.2
   * - synth-4
     - f32eabd, 9e2cc36, 735adf7
     - release 3.1's RTL synthesized at 888.9 ps: at the default effort 35,791 cells and 56.97% before spares (release 3.0's RTL 35,579, with the new ID alone 35,388), at high effort 34,841 cells and 56.75%; synthesis runs at high effort since
     - +1 (estimate, high effort)
     - not timed
     - not timed
     - not placed
     - not routed
     - 5,579.9 at synthesis (5,653.2 at the default effort)
   * - route-27
     - 9e2cc36
     - release 3.1's RTL at the default synthesis effort with nine spare clusters: utilization 57.05% fails the target; sign-off by hand (signoff-24, signoff-25) passed 29 checks, frozen could not run without its start file; not carried further
     - +13.6 (flow), +19.0 (sign-off)
     - 0.0
     - +7.7 (FF, flow), +5.8 (sign-off)
     - 0
     - 0
     - 6,781.1
   * - spares-5
     - c1cfbe9
     - release 3.1's spare plan: 27 clusters from synth-4's 82.8 um2 below 57.00%, planned from release 3.0's routed DEF rebuilt byte for byte, farthest cell 25.5 um, bound 29 um; spare report (26.15 um) and spare faults (10 of 10) passed on route-28
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 5,579.9 at synthesis
   * - route-28
     - c1cfbe9
     - release 3.1's layout: 15 endpoints failing after the tree before repair (worst -114.9, control.peak), none into an SRAM pin (+121.5); SRAM advance 55.5 to 63.8 at SS, 31.1 to 41.7 at FF; 45 long scan hops buffered
     - +24.0 (flow)
     - 0.0
     - +8.3 (FF, flow)
     - 0
     - 0
     - 6,787.0
   * - signoff-26
     - c1cfbe9
     - signoff run signoff/dlsync.toml --record on route-28: SIGNOFF PASS dlsync, 30 passed; 48.07 mW, logic 10.92 mW, 0.54% drop at clkbuf_leaf_20_clk_core
     - +33.6
     - 0.0
     - +6.6 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,787.0
   * - signoff-27
     - c1cfbe9
     - signoff run signoff/dlsync_1062.toml --record on route-28: SIGNOFF PASS dlsync-1062, 30 passed; 47.60 mW, logic 10.46 mW
     - +85.9
     - 0.0
     - +6.6 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,787.0
   * - regport-sim-1
     - e9e6bc0, 7dee099
     - make regport-sim and regport-sim-fault: 181 of 181 checks at each grade on rtl/, and 87 wrong at each grade, all at the core reset's checks, with reg_ack cleared by the port's own reset alone
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - sram-data-4
     - 6b2e414
     - no data-pin change at an idle SRAM over the ten bench runs of release 3.1's RTL; fails at the four energy banks on their gates stuck open
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - signoff-28
     - 29308f3
     - make signoff from a clean clone with an empty build folder: layout equal to route-28's, SIGNOFF PASS dlsync and dlsync-1062 (31 passed each, record 21 of 21), own checks, steady window 54.41 and 53.74 mW, gate cost, views of both grades, lef-pins 346 of 346; git status clean; 60.8 minutes
     - +33.6 (1,125 MHz), +85.9 (1,062.5 MHz)
     - 0.0
     - +6.6 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,787.0
   * - release-11, release-12
     - 29308f3
     - signoff run --release of dlsync and dlsync-1062 on signoff-28's build: SIGNOFF PASS, 31 passed each
     - +33.6, +85.9
     - 0.0
     - +6.6 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,787.0
   * - synth-5
     - da86ddf
     - release 3.2's RTL synthesized at 888.9 ps, high effort kept (default rated 0.4% worse): 34,795 cells, 9,158 registers, 65 clock gates from synthesis, 56.73% before spares
     - +3 (estimate)
     - not timed
     - not timed
     - not placed
     - not routed
     - 5,574.7 at synthesis
   * - route-29
     - da86ddf
     - release 3.2's RTL with release 3.1's 27 spare clusters: utilization 56.97%, but the rule gives 29 clusters; not signed off, replaced by route-30
     - +23.1 (flow)
     - 0.0
     - +8.9 (FF, flow)
     - 0
     - 0
     - 6,758.6
   * - spares-6
     - 5f3b8b5
     - release 3.2's spare plan: 29 clusters from synth-5's 88.0 um2 below 57.00%, planned from release 3.1's routed DEF, farthest cell 22.0 um, bound 26 um; spare report (21.73 um) and spare faults (10 of 10) passed on route-30
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 5,574.7 at synthesis
   * - route-30
     - 5f3b8b5
     - release 3.2's layout: one endpoint failing after the tree before repair (-9.3, correlator.corr_q[12]), none into an SRAM pin (+115.3); 55 long scan hops buffered; clk_reg 4 to 5 buffers deep
     - +21.8 (flow)
     - 0.0
     - +7.4 (FF, flow)
     - 0
     - 0
     - 6,769.6
   * - signoff-29
     - aa9f76a
     - signoff run signoff/dlsync.toml --record on route-30: SIGNOFF PASS dlsync, 30 passed; 48.18 mW, logic 11.03 mW, 0.53% drop on VSS at sram_clock_feed_0
     - +31.1
     - 0.0
     - +7.1 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,769.6
   * - signoff-30
     - aa9f76a
     - signoff run signoff/dlsync_1062.toml --record on route-30: SIGNOFF PASS dlsync-1062, 30 passed; 47.70 mW, logic 10.56 mW
     - +83.4
     - 0.0
     - +7.1 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,769.6
   * - regport-sim-2
     - aa9f76a
     - make regport-sim, regport-sim-fault and regport-sim-drop-fault: 443 of 443 checks at each grade on rtl/; 89 wrong on release 3.0's port (core-reset checks only) and 23 on release 3.1's (drop sweep and the two directed cases only)
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - sram-data-5
     - aa9f76a
     - no data-pin change at an idle SRAM over the ten bench runs of release 3.2's RTL; fails at the four energy banks on their gates stuck open
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - signoff-31
     - 97586f6
     - make signoff from a clean clone with an empty build folder: layout equal to route-30's, SIGNOFF PASS dlsync and dlsync-1062 (31 passed each), own checks, steady window 54.55 and 53.87 mW, views and lef-pins passed; gate-cost failed at both grades on a hold buffer between a write-data gate and its SRAM pin; the script follows such buffers since (671ce29); 66.1 minutes
     - +31.1 (1,125 MHz), +83.4 (1,062.5 MHz)
     - 0.0
     - +7.1 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,769.6
   * - signoff-32
     - 0fc3723
     - make signoff from a clean clone, stopped in the 1,062.5 MHz sign-off after SIGNOFF PASS dlsync (31 passed), since it had the gate-cost script that signoff-31 failed on
     - +31.1
     - 0.0
     - +7.1 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,769.6
   * - signoff-33
     - 671ce29
     - make signoff from a clean clone, cut off by a machine shutdown in the 1,062.5 MHz sign-off after SIGNOFF PASS dlsync (31 passed); its build and log were lost, and nothing of it is used
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - signoff-34
     - aadd053
     - make signoff from a clean clone with an empty build folder on a new machine: layout equal to route-30's, SIGNOFF PASS dlsync and dlsync-1062 (31 passed each, record 21 of 21), own checks, steady window 54.55 and 53.87 mW, gate cost, views of both grades, lef-pins 346 of 346; git status clean; 116.7 minutes
     - +31.1 (1,125 MHz), +83.4 (1,062.5 MHz)
     - 0.0
     - +7.1 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,769.6
   * - release-13, release-14
     - aadd053
     - signoff run --release of dlsync and dlsync-1062 on signoff-34's build: SIGNOFF PASS, 31 passed each
     - +31.1, +83.4
     - 0.0
     - +7.1 (FF)
     - 0
     - clean (71 of 352 windows)
     - 6,769.6
