sources-2: sign-off's source checks on the RTL of release 2.0
=============================================================

Run ``sources-2`` was ``make signoff-ci`` (``signoff run signoff/dlsync.toml
--only lock,design,bench,coverage,mutants``) on commit ``22715ce``, the RTL of
release 2.0 with the bench locked to that of release 1.1.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_cycles=33963 bench_strobe_latency_cycles=25 bench_steady_start_ns=15393
            bench_steady_end_ns=31261 bench_throughput_msps=983.04

============================ =========== ===========
Figure                       release 1.1 release 2.0
============================ =========== ===========
lines covered                98.6%       98.66%
branches covered             97.2%       97.32%
mutants caught, all modules  28 of 30    28 of 30
mutants caught, control      17 of 20    17 of 20
============================ =========== ===========

The survivors are the same five mutations as in release 1.1, renumbered by the
new registers (8, 29, 99, 101, 105 against 8, 30, 100, 102, 106).
``doc/verification.rst`` maps them and lists the faults that the bench cannot
see. An earlier draw on commit ``80c6003``, whose energy banks each had their
own write-data register, gave the same figures.
