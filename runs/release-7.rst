release-7: the release bars on release 2.2
==========================================

Run ``release-7`` was ``signoff run signoff/dlsync.toml --release --out
FOLDER`` on the build of run ``signoff-17`` (commit ``42407f1``, a clean
checkout beside the lock), started once that run's sign-off had ended, beside
its own checks, steady-window power, gate cost and views.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels

Every check passed at the release bars, the frozen check of the pins among
them, and every figure equals that of runs ``signoff-15`` to ``signoff-17``,
so release 2.2 is signed off. ``signoff/pending`` is empty. As for every run,
the DRC deck ran on 71 of the die's 352 windows, and timing, power and IR drop
that involve an SRAM are estimates.
