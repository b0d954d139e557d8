route-12: the pins of release 1.1 with the register clock gates
================================================================

Run ``route-12`` was the layout of run ``route-11`` (commit ``ec874de``, with
the register clock gates of synthesis) with every signal pin fixed at its
release 1.1 position before the pin placer, as run ``route-10`` had tried on
the netlist without those gates. A script wrote each signal pin of the 1.1
routed DEF as a ``place_pin`` command, the pin hook placed all 344 so, and the
pin placer placed none. It ran with 6 threads, beside other runs.

Global routing closed this time, with no edge over after the repairs, and the
detailed route had no violation:

.. code-block:: text

   overflow: Total          4048380        717786           17.73%             0 /  0 /  0
   Router violations left: 0

Sign-off's placement, slack, clock and power checks on it (run with ``--only``,
so no sign-off) passed, but the logic power goal did not:

.. code-block:: text

   PASS  power        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   figures: ... cell_area_um2=6760.4 power_mw=47.894 ... setup_slack_ns=0.032072 hold_slack_ns=0.008727 logic_power_mw=10.747

The timing before the repair after the tree was worse than in run
``route-11`` (WNS -88.4 against -75.8 ps, TNS -3,130 against -996 ps, 97
against 46 endpoints), and the repairs after the tree and at global route
moved 12,966 cells to another threshold voltage against 5,814. The layout
ended with 10,645 SLVT cells (26.9% of the cells) against 5,021 (12.9%),
and the SLVT logic cells drew 1.95 mW against 0.69 mW. The logic came to
10.75 mW against 10.32 mW (estimates).

So the pins of release 1.1 and the logic power goal were not met together in
this release. Release 2.0 keeps the pins of run ``route-11`` and the logic
goal, and ``signoff/pending`` lists the pin positions as the project's own
row ``own:pin_positions``. The pin table and its hook are not part of the
repository.
