release-9 and release-10: the release bars at both grades
=========================================================

Runs ``release-9`` and ``release-10`` were ``signoff run signoff/dlsync.toml
--release -j 6 --out build/signoff/release-dlsync`` and ``signoff run
signoff/dlsync_1062.toml --release -j 4 --out build/signoff/release-dlsync-1062``
on the build of run ``signoff-23`` (commit ``f32eabd``). Release-9 ran while
``make signoff`` was on its later steps, and release-10 beside release-9. They
took 20.9 and 27.1 minutes.

.. code-block:: text

   release-9:  SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   release-10: SIGNOFF PASS dlsync-1062: 31 passed; not applicable: antenna, rebuilt, levels

Both compared their figures with the records (``record`` 21 of 21), and
nothing was open.
