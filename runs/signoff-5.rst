signoff-5: make signoff from a clean checkout of the release commit
===================================================================

Run ``signoff-5`` was ``make signoff`` in a fresh clone of commit ``4bd50b6``,
the commit of release 1.0, with the default thread counts (8). It rebuilt
everything from the RTL, ran ``signoff run signoff/dlsync.toml -j 8``, the
project's own checks and the hand-off views. The layout took about 6 minutes
and the sign-off run 28. The layout came out the same as that of run
``route-5``: the same chain order and repair counts, both pictures byte for
byte as committed, and every figure of the record check equal to
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dlsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout, with the parasitics that sign-off
extracted, passed (``own-checks: PASS hold-report clock-report vt-share
scan-shift xprop``), with the same figures as on the layout of ``route-5``:
325 hold buffers (0.41%), ``clk_core`` skew 70.1 ps and insertion 255.5 ps at
SS, SLVT 9.84%, all 16 chains shifting and no unknown control output after
reset.

``make views`` then wrote and read back every view, and its figures equal
those of the views on the layout of ``signoff-4`` (``build/views/figures.txt``,
now with the lines that rest on the SRAMs marked as estimates). The clone's
work tree stayed clean, so the pictures that ``make layout`` draws equal the
committed ones.

The figures are those of run ``signoff-4`` (``runs/signoff-4.rst``), which
judged the same layout. Timing, power and IR drop that involve an SRAM are
estimates, because the SRAMs' views are abstract and typical only. The DRC deck
ran on 71 of the die's 352 windows, as sign-off draws them.
