release-11 and release-12: the release bars at both grades
==========================================================

Runs ``release-11`` and ``release-12`` were ``signoff run signoff/dlsync.toml
--release -j 7 --out build/signoff/release-dlsync`` and ``signoff run
signoff/dlsync_1062.toml --release -j 6 --out build/signoff/release-dlsync-1062``,
side by side, in the clone of commit ``29308f3`` on the build of run
``signoff-28``, once ``make signoff`` had ended. They took 17 and 19 minutes.

.. code-block:: text

   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dlsync-1062: 31 passed; not applicable: antenna, rebuilt, levels

Every check of both runs passed, nothing was open, and ``record`` compared the
19 figures of runs ``signoff-26`` and ``signoff-27`` (21 of 21 items each).
