signoff-7: make signoff of both releases from a clean checkout
==============================================================

Run ``signoff-7`` was ``make signoff`` in a fresh clone of commit ``c8cc43f``,
the commit of release 1.1, with an empty build folder and the default thread
counts (8). It rebuilt the 1.0 layout from the RTL, made the release 1.1 ECO on
it, ran ``signoff/dlsync.toml`` on 1.0, then ``signoff/dlsync_eco.toml`` on 1.1
beside the own checks of 1.0, and then the own checks of 1.1, the slack of the
touched paths and the views of 1.1. Both layout pictures came out byte for
byte as committed, and the ECO made the same 29 cells, 62 rerouted nets and 53
refill cells as in run ``eco-3``.

.. code-block:: text

   PASS  faults       4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dlsync: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS hold-report clock-report vt-share scan-shift xprop

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dlsync-eco: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS hold-report clock-report vt-share scan-shift xprop
   xprop: scan_out is 0 in functional mode

Both record checks found every figure within 2% of ``runs/signoff.csv``, so
the figures of run ``signoff-4`` (release 1.0) and run ``eco-3`` (release 1.1)
stand. The own checks of 1.0 gave the figures of release 1.0 (325 hold
buffers, ``clk_core`` skew 70.1 ps and insertion 255.5 ps at SS, ``clk_core``
and ``clk_half`` 6.3 ps apart, SLVT 9.84%), and those of 1.1 the figures of
run ``eco-3``. ``make eco-paths`` wrote the same slack report as in run
``eco-3``, and the views of 1.1 came out with the same figures as in that run,
read back without a warning. The whole ``make signoff`` took 91 minutes, and
the clone's work tree stayed clean.
