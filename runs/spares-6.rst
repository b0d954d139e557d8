spares-6: release 3.2's spare plan of 29 clusters
=================================================

Run ``spares-6`` made release 3.2's spare plan and checked it on the first
layout that used it (run ``route-30``).

Count
-----

Run ``synth-5``'s netlist reads, with release 3.1's floorplan:

============================= ==============================
Item                          Figure
============================= ==============================
Cells, taps and SRAMs         18,619.1 um2, 56.73%
57.00% of the core            18,707.1 um2
Left below 57.00%             88.0 um2
One cluster                   2.858 um2
Whole clusters                30 (30.79)
Less one                      29, 82.9 um2, 56.98%
============================= ==============================

Run ``route-29`` placed release 3.1's 27 clusters over this netlist and read
56.97% (56.73% synthesized, 0.24% spare), inside the target, but the rule
gives 29, so ``SPARE_CLUSTERS`` is now 29 (commit ``5f3b8b5``).

Plan
----

The plan starts from release 3.1's routed DEF as run ``signoff-28`` built it
from commit ``29308f3`` (sha256 ``d07dc017...``). ``make spare-plan
SPARE_PLAN_DEF=<that DEF> SPARE_CLUSTERS=29`` wrote ``flow/spares.csv``:

.. code-block:: text

   spare_plan: 648 spare cells of an earlier plan left out
   spare_plan: 9237 design cells carry a unit's name
   spare_plan: 29 points, farthest design cell rebuffer5023 at 22.0 um before legalizing
   spare_plan: 29 clusters of 24 cells and 2.858 um2, 82.9 um2 in all

Clusters 00 to 07 are the units' seeds, 08 to 28 go where the design cells lay
farthest from a cluster. ``SPARE_MAX_DISTANCE`` is 22.0 + 3.2 = 25.2, rounded
up to 26 um, the margin that earlier plans kept for cells that a new
placement moves.

On the first layout
-------------------

On run ``route-30``'s placed DEF:

.. code-block:: text

   spare_report: distance: 37651 design cells; the farthest from a cluster centre is rebuffer1100 (INVx2_ASAP7_75t_R) at (67.662, 155.115), 21.73 um from cluster 23
   spare_report: 696 of 696 planned spares in the layout, in 29 of 29 clusters
   spare_report: total spare area 82.873 um2
   spare_report: PASS 696 spares in 29 clusters

By domain 23 clusters are on ``clk_core``, three on ``clk_dfe``, two on
``clk_reg`` and one on ``clk_half``. ``make spare-faults`` on the same DEF
passed 10 of 10: the spare report and the utilization check failed on each
faulty copy, the one with an extra cluster at 57.00%.
