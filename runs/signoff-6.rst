signoff-6: the 1.0 layout rebuilt, judged while the bench changed
=================================================================

Run ``signoff-6`` rebuilt the layout of commit ``07798d5`` with ``make
layout`` in an empty build folder. Both layout pictures came out byte for byte
as committed, so the layout is that of run ``signoff-5`` (release 1.0). The
routed database served as the start of the release 1.1 ECO (runs ``eco-1`` to
``eco-3``) and as the layout of the views run ``views-2``.

``signoff run signoff/dlsync.toml -j 6`` on it read the bench while the strobe
latency and throughput checks were being added (run ``bench-2``). The workload
run on the final netlist then stopped on a limit that was too tight for the
east port, and took the power and IR checks with it:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   ERROR power        0 of 1 items passed
         error run: the workload test=workload fails on the final netlist: BENCH FAIL [workload] throughput
         not measured: east time samples stray 1.743 ns from the input period grid, limit 1.6 ns
   FAIL  record       18 of 19 items passed
         fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL dlsync (not signed off): 26 passed; failed: power, ir, record

With the limit at two ``clk_core`` periods (commit ``42a0ab0``), ``signoff run
signoff/dlsync.toml --only bench,coverage,mutants,gatesim,power,ir,faults,goals,record``
on the same layout passed every check that it ran. Its goals check lacked the
die area, which only the placement check measures.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       7 of 7 items passed

Every figure that both parts measured equals that of run ``signoff-4``.
