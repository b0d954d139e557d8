release-2: the release bars on release 1.1
==========================================

Run ``release-2`` was ``signoff run signoff/dlsync_eco.toml --release -j 8 --out
build/signoff/release`` on the build of run ``signoff-7`` (commit ``c8cc43f``),
after that run's own ``make signoff`` had ended with exit 0. It took 31 minutes.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dlsync-eco: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open: ``signoff/pending`` is empty, and the release bars passed
with every figure of the record as in run ``eco-3``. As for every run, the DRC
deck ran on 71 of the die's 352 windows, and timing, power and IR drop that
involve an SRAM are estimates.
