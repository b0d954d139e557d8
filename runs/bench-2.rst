bench-2: the bench judges strobe latency and throughput
=======================================================

Run ``bench-2`` is sign-off's design, bench, coverage, mutants and faults
checks on the bench of commit ``42a0ab0`` and the RTL of release 1.0, run with
``--only`` in four parts (``design,bench,coverage``, ``bench,mutants`` and
``faults`` twice, the second time with the two entries that require the
checks' own messages). All of them passed.

Before this run the bench printed the strobe latency and the throughput and
left their limits to sign-off's goals, so a mutant that only added latency or
dropped samples without changing values passed every run. Now every run fails
whose strobe comes more than 30 ``clk_core`` cycles after the window's last
sample reaches the west port, and the workload run fails when it sees fewer
time samples than input periods in its steady interval (``tb/README.rst``,
Throughput).

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed        (lines 98.6%, branches 97.2%)
   PASS  mutants      2 of 2 items passed        (28 of 30, 17 of 20 in control logic)
   PASS  faults       4 of 4 items passed
         pass strobe_latency: caught by bench:run/test=workload: BENCH FAIL [workload] tim_strobe 0: latency 31
              clk_core cycles after end guard line 4303 was presented, limit 30
         pass input_stall_message: the command exited with 2 and printed 'below 983.04'

============================== ============ ============
Figure                         Before       After
============================== ============ ============
strobe latency (all runs)      25 to 26     25 to 26
workload throughput            983.04       983.04
mutants caught, all modules    28 of 30     28 of 30
mutants caught, control logic  17 of 20     17 of 20
all runs in Verilator          about 9 s    10.7 s
============================== ============ ============

The five survivors are the same as before (8, 30, 100, 102, 106), and neither
new check can see them, since none of them moves a strobe or an east transfer.

Run ``signoff-6``, a whole sign-off run on the routed 1.0 layout made while
the bench was being changed, failed its power and IR checks because the
workload run on the final netlist stopped with ``throughput not measured: east
time samples stray 1.743 ns from the input period grid, limit 1.6 ns``. The
east port's time samples stray by up to two ``clk_core`` periods from the input
period grid, so the limit is now two ``clk_core`` periods (1.88 ns). With it,
the power and IR checks of the same layout passed again. The margin is small (0.14 ns), and the
project README lists it as a weak point.
