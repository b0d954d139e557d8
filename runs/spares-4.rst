spares-4: nine spare clusters for release 3.0, one on the register core
========================================================================

Run ``spares-4`` made release 3.0's spare plan and checked it. Release 2.2's
17 clusters no longer fit under the utilization tolerance with release 3.0's
netlist, and review item R11 asked for a ``clk_core`` cluster in the register
core. The plan now seeds one cluster in the register core (``registers.core``
cells, region ``registers_core``, on ``clk_core``) apart from the register
port (``registers``, on ``clk_reg``), and the spare report requires it.

Count
-----

``make synth`` in the run's tree wrote a netlist equal byte for byte to that
of run ``synth-3``. The utilization check read it against release 2.2's
routed DEF, which run ``signoff-19`` rebuilt from commit ``12213ab`` (its
checksum is release 2.2's, ``e0327d48...``) and which still holds release
2.2's 17 clusters:

.. code-block:: text

   check_targets: 35511 synthesized cells of 5631.5 um2, taps 129.0 um2, SRAMs 12915.4 um2, core 32819.4 um2
   check_targets: 408 spare cells of 48.6 um2 in the placed layout
   check_targets: FAIL utilization: 57.05%, 56.90% synthesized and 0.15% spare (target 56.0%, tolerance 1.0 points)

Summed again from the netlist's instances and the LEF sizes, the cells come
to 5,631.45 um2 and the core to 214.380 x 153.090 um. The rest follows:

============================= ==============================
Item                          Figure
============================= ==============================
Cells, taps and SRAMs         18,675.9 um2, 56.90%
57.00% of the core            18,707.1 um2
Left below 57.00%             31.2 um2
One cluster                   2.858 um2
Whole clusters                10 (10.93)
Less one                      9, 25.7 um2, 56.98%
============================= ==============================

``SPARE_CLUSTERS`` is now 9. The planted excess of three clusters without
flops (6.4 um2) still takes the layout over the tolerance, to 57.003%, which
the check prints as 57.00%. Two would leave it at 56.996% and pass.

Plan
----

``make spare-plan SPARE_PLAN_DEF=<release 2.2's routed DEF> SPARE_CLUSTERS=9``
left out the DEF's own 408 spares and wrote ``flow/spares.csv``:

.. code-block:: text

   spare_plan: 408 spare cells of an earlier plan left out
   spare_plan: 9235 design cells carry a unit's name
   spare_plan:   registers          132 cells
   spare_plan:   registers_core     187 cells
   spare_plan: 9 points, farthest design cell _39896_ at 67.9 um before legalizing
   spare_plan: cluster 00 seed    at 147.744 113.400, input_stage in clk_dfe
   spare_plan: cluster 01 seed    at 73.116 144.720, registers in clk_reg
   spare_plan: cluster 02 seed    at 123.552 139.320, correlator in clk_core
   spare_plan: cluster 03 seed    at 80.838 43.740, energy_window in clk_core
   spare_plan: cluster 04 seed    at 11.988 100.440, control in clk_core
   spare_plan: cluster 05 seed    at 140.238 73.980, resampler in clk_core
   spare_plan: cluster 06 seed    at 202.824 101.520, output_stage in clk_half
   spare_plan: cluster 07 seed    at 120.474 102.330, registers_core in clk_core
   spare_plan: cluster 08 point   at 191.430 2.160, resampler in clk_core
   spare_plan: 9 clusters of 24 cells and 2.858 um2, 25.7 um2 in all

Eight clusters are seeds and one is free. Each seed now keeps its own unit as
region. The earlier plan gave every cluster the unit with the most named
cells within 12 um, and on this DEF it named the register block's seed
``correlator`` and stopped with ``FAIL no cluster in the region of
registers``. The plan's
farthest cell is 67.9 um from a cluster, against 31.8 um for the 17 clusters
on release 2.1. So ``SPARE_MAX_DISTANCE`` is 67.9 + 3.2 = 71.1, rounded up to
72 um. Measured from the legalized cluster centres over release 2.2's layout,
the farthest cell is 67.95 um away, and cluster 07 stands 11.0 um from the
middle of the register core's cells.

Placed layout
-------------

There is no layout of release 3.0 yet, so ``make place-report
FLOW_THREADS=2`` placed the run's tree (commit ``66e293c``) to give the spare
report and the planted faults a placed DEF. The layout took the frozen outline
(die 218.7 x 157.41 um).

.. code-block:: text

   spare_report: distance: 39357 design cells; the farthest from a cluster centre is _40086_ (NOR2x1_ASAP7_75t_R) at (29.970, 2.565), 67.18 um from cluster 03
   spare_report:   07 registers_core clk_core   24 cells, centre (122.34, 102.78)
   spare_report: spares by domain:
   spare_report:   clk_core           6 clusters   144 cells
   spare_report:   clk_dfe            1 clusters    24 cells
   spare_report:   clk_half           1 clusters    24 cells
   spare_report:   clk_reg            1 clusters    24 cells
   spare_report: PASS 216 spares in 9 clusters

With the old bound of 35 um the same report fails (``FAIL distance: _40086_
is 67.18 um from the nearest cluster centre (03), over the limit of 35.00
um``). The flop of the ``UNLOCK`` flag (``registers.core.unlock_flag``) is
placed 6.9 um from cluster 07's centre.

``make spare-faults`` on that DEF, with the new fault that moves the register
core's gate to ``clk_reg``:

.. code-block:: text

   spare_faults: pass good layout: exit 0 (expected 0)
   spare_faults: pass utilization of the good layout: exit 0
       check_targets: ok   utilization: 56.98%, 56.90% synthesized and 0.08% spare (target 56.0%, tolerance 1.0 points)
   spare_faults: pass floating_input: exit 1 (expected 1)
   spare_faults: pass missing_cluster: exit 1 (expected 1)
   spare_faults: pass moved_spare: exit 1 (expected 1)
   spare_faults: pass gated_clock: exit 1 (expected 1)
   spare_faults: pass core_on_register_clock: exit 1 (expected 1)
       spare_report: FAIL clock: spare_07_gate pin CLK comes from port clk_reg, the cluster's domain is clk_core
   spare_faults: pass output_on_design_net: exit 1 (expected 1)
   spare_faults: pass output_on_design_net, with spare_00_nand2_1 in use: exit 0 (expected 0)
   spare_faults: pass excess_area: exit 1 (expected 1)
       check_targets: FAIL utilization: 57.00%, 56.90% synthesized and 0.10% spare (target 56.0%, tolerance 1.0 points)
   spare_faults: 10 passed, 0 failed

The planted faults were also run on release 2.2's routed DEF, with release
2.2's plan copied and its cluster 02 (``clk_core``) named ``registers_core``:
10 passed, 0 failed. In a copy that names cluster 01 (``clk_reg``)
``registers_core``, the report fails with ``FAIL domain: cluster 01 in
registers_core is on clk_reg, the unit's clock is clk_core``. Release 2.2's
own plan now fails with ``FAIL unit: registers_core has no spare cluster in
the layout``.

================================= ===================== =====================
Item                              Release 2.2's plan    Release 3.0's plan
================================= ===================== =====================
Clusters (seeded and free)        17 (7 and 10)         9 (8 and 1)
Spare area                        48.6 um2              25.7 um2
Utilization, release 3.0 netlist  57.05%, fails         56.98% (placed)
Farthest cell in the plan         31.8 um (release 2.1) 67.9 um
Distance bound                    35 um                 72 um
Register core cluster on clk_core none                  cluster 07
================================= ===================== =====================

Not checked
-----------

The placement was made only to check the spares. Its timing (placed, ideal
clocks: ``clk_core`` +35.0 ps, and one scan lockup path each on ``clk_dfe``
and ``clk_half`` at -176.2 and -109.0 ps) was not judged, and ``make
place-check`` was not run. With no routed layout of release 3.0, ``make
spare-report-routed`` and sign-off were not run. The plan was made from
release 2.2's placement, not release 3.0's. The margin of 3.2 um was kept as
it was and not measured again. In the placement of this run the farthest cell
lies 0.8 um closer than in release 2.2's layout. With one free cluster the south-west corner is 67 um
from a spare, twice the reach of release 2.2. The planted excess exceeds the
tolerance by 0.9 um2 only. Releases 2.2 and 2.3 are no longer rebuilt by this
tree's plan and spare report, and their commits remain the way to rebuild
them.
