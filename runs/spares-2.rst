spares-2: the equivalence proof with spare flops
================================================

Run ``spares-2`` is the first whole sign-off of a routed layout with the 17
spare clusters (build ``sp1`` of the flow at commit ``2477c8e``, 8 threads,
``signoff run`` with its own output folder). Every check passed but the
record, whose figures are release 2.1's, and ``equiv``:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 174 s
         error registers: 18 of 9184 registers' next states are undecided: spare_00_flop_1, spare_01_flop_1, ...

``points.txt`` lists the 18 as undecided registers, all spare flops: one of
each cluster and both of cluster 05. In functional mode a spare gate is
closed, since its enable is tied low and ``scan_en`` is 0, so each spare flop
keeps whatever value it starts with. No register of the synthesized netlist
has that next state, and the proof can neither match the flop nor show it
constant. The flop drives only the scan input of the next element of its
chain, which ``scan_en`` = 0 leaves unread, so no output or matched register
depends on it. ``rtl`` passed on the same netlist with the 18 points resting
on random runs.

Two probes ran ``equiv`` alone on the same layout:

============================================================= =========
Probe                                                         equiv
============================================================= =========
spare gates' enables moved to the cluster's TIEHI (DEF copy)  pass
enables tied low, ``spare_*_gate/ENA`` held at 1 in the check pass
============================================================= =========

With a gate held open, each spare flop loads its tied-low D, is constant and
is decided. The gate drives only its cluster's two flops, so holding its
enable changes no other compare point. The configuration now holds the
spare gates' enables at 1 for the comparison (``[[inserted]]`` in
``signoff/dlsync.common.toml``), and the layout keeps them tied low, so the
spare flops draw no clock power in functional mode.

Figures of this run
-------------------

.. code-block:: text

   FAIL  record       18 of 21 items passed, 0 s
         fail exceptions: 28, recorded as 26 (within 0.02)
         fail logic_power_mw: 10.233, recorded as 10.445 (within 0.209)
         fail wire_length_um: 4.0989e+05, recorded as 3.9918e+05 (within 7.98e+03)
   figures: ... cell_area_um2=6857.7 ... power_mw=47.379 ... setup_slack_ns=0.033572 hold_slack_ns=0.008173 ... logic_power_mw=10.233

The two new exceptions are the constraints' ``set_logic_dc`` on the spare
gates' outputs in both modes (run ``spares-1``).
