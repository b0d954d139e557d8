release-6: the release bars on the layout of release 2.2
========================================================

Run ``release-6`` was ``signoff run signoff/dlsync.toml --release --out
FOLDER`` on the build of run ``signoff-16`` (commit ``39fb6ce``, a clean
checkout beside the lock), started once that run's sign-off had ended, beside
its own checks, steady-window power and views.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels

Every check passed at the release bars, and every figure equals that of
run ``signoff-15``. Run ``signoff-16`` itself ended on the gate cost's
script, which commit ``42407f1`` mended, so the release is the build of run
``signoff-17`` from that commit, whose bars run ``release-7`` judged. The
layout of the two builds is the same byte for byte.
