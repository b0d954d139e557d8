release-13 and release-14: the release bars at both grades
==========================================================

Runs ``release-13`` and ``release-14`` were ``signoff run signoff/dlsync.toml
--release -j 7 --out build/signoff/release-dlsync`` and ``signoff run
signoff/dlsync_1062.toml --release -j 6 --out build/signoff/release-dlsync-1062``,
side by side, in the clone of commit ``aadd053`` on the build of run
``signoff-34``. They started while that run wrote the views, and took 32.3 and
36.8 minutes.

.. code-block:: text

   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dlsync-1062: 31 passed; not applicable: antenna, rebuilt, levels

Every check of both runs passed, nothing was left unrun (``report.json``:
verdict PASS, release true, an empty list of checks not run), and ``record``
compared the figures of runs ``signoff-29`` and ``signoff-30`` (21 of 21 items
each). ``git status`` in the clone after both runs showed no change.
