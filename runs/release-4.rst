release-4: the release bars on release 2.0
==========================================

Run ``release-4`` was ``signoff run signoff/dlsync.toml --release --out
FOLDER`` on the build of run ``signoff-11`` (commit ``31113fa``, a clean
checkout beside the lock), started once that run's sign-off had ended, beside
its own checks, steady-window power and views.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed at the release bars, and every figure equals that of runs
``signoff-10`` and ``signoff-11``, so release 2.0 is signed off.
``signoff/pending`` holds only the project's own rows (the pin positions and
the shared write-data register of the energy banks), which are no sign-off
check. As for every run, the DRC deck ran on 71 of the die's 352 windows, and
timing, power and IR drop that involve an SRAM are estimates.
