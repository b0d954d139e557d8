signoff-11: release 2.0 from a clean checkout
=============================================

Run ``signoff-11`` was ``make signoff`` on a clean clone of commit ``31113fa``
with 8 threads, in a folder beside the lock, so that sign-off compared it. It
built the layout, ran ``signoff/dlsync.toml`` whole, the project's own checks
on the same layout and parasitics, sign-off's power over the workload's steady
window (``make power-window``) and the views. The routed DEF equals that of run
``route-11`` byte for byte, and every sign-off figure but a run time equals
that of run ``signoff-10``, so the record check passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop
   PASS  goals        4 of 4 items passed            (dlsync-steady, power over the steady window)

The figures are those of run ``signoff-10`` (its table). A run that clones
elsewhere, as CI does, finds no lock beside it, and its lock check is not
applicable; an earlier start of this run in such a folder was stopped for that
reason.

Power
-----

The steady-window part of this run (``make power-window``) is called
``steady-3`` where the documents set it against release 1.1's ``steady-1`` and
the first cut's ``steady-2``.

``scripts/power_split.py`` split sign-off's figures of this run, of the first
cut of release 2.0 (runs ``signoff-9`` and ``steady-2``) and of release 1.1
(runs ``signoff-7`` and ``steady-1``). Every figure is an estimate: the SRAMs'
power is what their abstract Liberty and the limits' assumed 35.0 mW state,
and the activity comes from a run without cell delays.

=============================== =========== =========== =========== =========== =========== ===========
Part (mW)                       1.1, whole  2.0 first,  2.0, whole  1.1, steady 2.0 first,  2.0, steady
                                            whole                               steady
=============================== =========== =========== =========== =========== =========== ===========
total (sign-off ``power_mw``)   78.54       47.86       47.47       84.00       54.22       53.70
SRAM clock pins                 31.44       0.68        0.68        31.44       1.35        1.35
SRAM other (pins, leakage)      1.61        1.47        1.46        1.80        1.51        1.51
SRAM figure assumed (limits)    35.00       35.00       35.00       35.00       35.00       35.00
logic                           10.50       10.71       10.32       15.77       16.36       15.84
of it sequential                4.60        4.48        4.08        6.18        6.16        5.76
of it combinational             3.56        3.78        3.71        6.90        7.31        7.16
of it clock tree                2.34        2.45        2.54        2.69        2.90        2.92
=============================== =========== =========== =========== =========== =========== ===========

Over the steady window the power falls by 36.1% against release 1.1, more
than the 30% of its goal (58.8 mW). Over the whole run it falls to 47.47 mW,
under its goal of 50.0 mW, and the logic to 10.32 mW, under its goal of
10.5 mW. Against the first cut, the register clock gates take 0.40 mW off the
sequential part over the whole run, a little off the combinational part, and
add 0.09 mW to the clock tree.

Share of the ``clk_core`` edges on which each SRAM's clock pin toggled, against
the plan's table (release 1.1: 100% for every SRAM); the register gates did not
change it:

=================== ================ ================= =================================
SRAMs               2.0, whole run   2.0, steady       plan, at full rate
=================== ================ ================= =================================
4 delay banks       5.73 to 5.75%    11.57 to 11.60%   about 12% each
4 energy banks      0.09% each       0.19% each        about 3% each inside the window
preamble            0.13%            0.06%             almost none
2 coefficient       0.21% each       0.04% each        almost none
=================== ================ ================= =================================

The plan gives the energy banks' share inside the energy window of search
frames only. Over the steady window, which holds much more than those
windows, their share is 0.19%. The share inside the windows alone was not
measured.
