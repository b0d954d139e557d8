signoff-9: release 2.0 from a clean checkout
============================================

Run ``signoff-9`` was ``make signoff`` on a clean clone of commit ``69cfeb0``
with 8 threads. It built the layout, ran ``signoff/dlsync.toml`` whole, the
project's own checks on the same layout and parasitics, sign-off's power over
the workload's steady window (``make power-window``) and the views. The routed
DEF and both pictures equal those of run ``signoff-8`` byte for byte, and every
sign-off figure but a run time equals that run's, so the record check passed.

.. code-block:: text

   PASS  record       21 of 21 items passed
   OPEN  goals        4 of 5 items passed
   SIGNOFF OPEN dlsync (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop
   PASS  goals        4 of 4 items passed            (dlsync-steady, power over the steady window)

Power
-----

The steady-window part of this run (``make power-window``) is called
``steady-2`` where the documents set it against release 1.1's ``steady-1``.

``scripts/power_split.py`` split sign-off's figures of this run and of release
1.1 (runs ``signoff-7`` and ``steady-1``). Every figure is an estimate: the
SRAMs' power is what their abstract Liberty and the limits' assumed 35.0 mW
state, and the activity comes from a run without cell delays.

=============================== =========== =========== =========== ===========
Part (mW)                       1.1, whole  2.0, whole  1.1, steady 2.0, steady
=============================== =========== =========== =========== ===========
total (sign-off ``power_mw``)   78.54       47.86       84.00       54.22
SRAM clock pins                 31.44       0.68        31.44       1.35
SRAM other (pins, leakage)      1.61        1.47        1.80        1.51
SRAM figure assumed (limits)    35.00       35.00       35.00       35.00
logic                           10.50       10.71       15.77       16.36
of it sequential                4.60        4.48        6.18        6.16
of it combinational             3.56        3.78        6.90        7.31
of it clock tree                2.34        2.45        2.69        2.90
=============================== =========== =========== =========== ===========

Over the steady window the power falls by 35.5%, more than the 30% of its goal
(58.8 mW). Over the whole run it falls to 47.86 mW, under its goal of 50.0 mW.
The logic rises by 0.21 mW over the whole run and by 0.59 mW over the steady
window, and misses its goal of 10.5 mW (``signoff/pending``, runs ``route-7``
and ``route-8``).

Share of the ``clk_core`` edges on which each SRAM's clock pin toggled, against
the plan's table (release 1.1: 100% for every SRAM):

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
