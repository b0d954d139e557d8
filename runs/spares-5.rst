spares-5: release 3.1's spare plan of 27 clusters
=================================================

Run ``spares-5`` made release 3.1's spare plan and checked it on the first
layout that used it (run ``route-28``).

Count
-----

Run ``synth-4``'s netlist at high effort reads, with release 3.0's floorplan:

============================= ==============================
Item                          Figure
============================= ==============================
Cells, taps and SRAMs         18,624.3 um2, 56.75%
57.00% of the core            18,707.1 um2
Left below 57.00%             82.8 um2
One cluster                   2.858 um2
Whole clusters                28 (28.96)
Less one                      27, 77.2 um2, 56.98%
============================= ==============================

``SPARE_CLUSTERS`` is now 27 (commit ``c1cfbe9``).

Plan
----

The plan starts from release 3.0's routed DEF. ``make layout`` of commit
``f32eabd`` in a tree of its own rebuilt it with sha256 ``ccb1d1bc...``, and
its netlist with ``4a15ea97...``, both release 3.0's. ``make spare-plan
SPARE_PLAN_DEF=<that DEF> SPARE_CLUSTERS=27`` wrote ``flow/spares.csv``:

.. code-block:: text

   spare_plan: 216 spare cells of an earlier plan left out
   spare_plan: 9237 design cells carry a unit's name
   spare_plan: 27 points, farthest design cell control.fraction.den3\[4\]$_DFF_P_ at 25.5 um before legalizing
   spare_plan: cluster 07 seed    at 123.228 102.060, registers_core in clk_core
   spare_plan: 27 clusters of 24 cells and 2.858 um2, 77.2 um2 in all

Clusters 00 to 07 are the units' seeds, 08 to 26 go where the design cells lay
farthest from a cluster. ``SPARE_MAX_DISTANCE`` is 25.5 + 3.2 = 28.7, rounded
up to 29 um, the margin that earlier plans kept for cells that a new placement
moves.

On the first layout
-------------------

On run ``route-28``'s placed DEF:

.. code-block:: text

   spare_report: distance: 37946 design cells; the farthest from a cluster centre is control.fraction.remainder3[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R) at (3.159, 98.415), 26.15 um from cluster 04
   spare_report:   07 registers_core clk_core   24 cells, centre (125.09, 102.51)
   spare_report:   clk_core          23 clusters   552 cells
   spare_report:   clk_dfe            2 clusters    48 cells
   spare_report:   clk_half           1 clusters    24 cells
   spare_report:   clk_reg            1 clusters    24 cells
   spare_report: PASS 648 spares in 27 clusters

``make spare-faults`` on that DEF passed 10 of 10: each planted fault failed
the report or the utilization check as it should, and the good layout passed.
The excess of three clusters without flops now reads:

.. code-block:: text

   spare_faults: pass excess_area: exit 1 (expected 1)
       check_targets: FAIL utilization: 57.00%, 56.75% synthesized and 0.25% spare (target 56.0%, tolerance 1.0 points)

The check prints 57.00% for 57.005%.
