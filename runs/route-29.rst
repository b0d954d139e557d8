route-29: release 3.2's RTL with release 3.1's 27 spare clusters
================================================================

Run ``route-29`` was ``make layout`` at 8 threads of commit ``da86ddf``'s RTL
(synthesis of run ``synth-5``) with release 3.1's spare plan of 27 clusters.
It routed with no overflow and no router violation, and the flow's final
report read +23.1 ps setup at the slow corner and +8.9 ps hold at the fast
one.

``make check-targets`` on its placed DEF:

.. code-block:: text

   check_targets: 34719 synthesized cells of 5574.7 um2, taps 129.0 um2, SRAMs 12915.4 um2, core 32819.4 um2
   check_targets: 648 spare cells of 77.2 um2 in the placed layout
   check_targets: ok   utilization: 56.97%, 56.73% synthesized and 0.24% spare (target 56.0%, tolerance 1.0 points)

The netlist is 5.2 um2 smaller than release 3.1's, so the specification's
rule now gives 29 clusters, not 27 (run ``spares-6``). The run was not signed
off, and its layout was replaced by run ``route-30``'s. Its closest two SRAM
clock feeds stood 4.86 um apart, under the 5 um that the clock step aims at.
