release-3: the release bars on release 2.0
==========================================

Run ``release-3`` was ``signoff run signoff/dlsync.toml --release -j 8 --out
build/signoff/release`` on the build of run ``signoff-9`` (commit ``69cfeb0``),
started once that run's sign-off had ended, beside its own checks and views.

.. code-block:: text

   FAIL  goals        4 of 5 items passed
           fail logic_power_mw: 10.709 (at most 10.5) [open: 10.71 mW against at most 10.5 (run signoff-8, ...)]
   SIGNOFF FAIL dlsync (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

At the release bars nothing may be open, so the logic power goal that
``signoff/pending`` lists fails the run. Every other check passed, the record
included, so release 2.0 is not signed off for that goal alone. As for every
run, the DRC deck ran on 71 of the die's 352 windows, and timing, power and IR
drop that involve an SRAM are estimates.
