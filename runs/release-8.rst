release-8: the release bars on release 2.3
==========================================

Run ``release-8`` was ``signoff run signoff/dlsync_eco.toml --release -j 8
--out FOLDER`` on the build of run ``signoff-19`` (commit ``12213ab``, a clean
checkout beside the lock), started once that run had ended. It took 19
minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync-eco: 31 passed; not applicable: antenna, rebuilt, levels

Every check passed at the release bars, the frozen check against release
2.2's routed DEF among them, and every figure equals that of runs
``signoff-18`` and ``signoff-19``, so release 2.3 is signed off.
``signoff/pending`` is empty. As for every run, the DRC deck ran on 71 of the
die's 352 windows, and timing, power and IR drop that involve an SRAM are
estimates.
