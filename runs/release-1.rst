release-1: the release bars on the build of signoff-5
=====================================================

Run ``release-1`` was ``signoff run signoff/dlsync.toml --release -j 8 --out
build/signoff/release`` in the clone of commit ``4bd50b6`` that run
``signoff-5`` had built, with ``signoff/pending`` empty. It judged the same
layout, netlists and benches with the release bars.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: survivor 8 (all): rtl/dlsync_reset_sync.sv:21: core_reset.test_mode stuck at 0 ...
   PASS  goals        3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dlsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that ``signoff-5`` passed passed again, and the record check found
every figure equal to ``runs/signoff.csv``. Not applicable, as in every run
before: frozen (no ECO freezes anything), antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (one flat level) and
faults (no project fault is listed). The DRC deck ran on 71 of the die's 352
windows. The five surviving mutants are those that ``tb/README.rst`` argues.
