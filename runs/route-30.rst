route-30: release 3.2's layout
==============================

Run ``route-30`` is ``make layout`` at 8 threads with the sources of commit
``5f3b8b5``: release 3.2's RTL synthesized at high effort (run ``synth-5``)
and the 29 spare clusters of run ``spares-6``, in release 3.1's floorplan
with its SRAM places and layout steps. It took about four minutes on this
machine. Runs ``signoff-29`` and ``signoff-30`` recorded it at both grades,
and run ``signoff-31`` rebuilt it from a clean clone.

Steps and their reports
-----------------------

.. code-block:: text

   spares: 696 cells in 29 clusters placed and fixed
   clock_history: 512 history registers keep 123.3 ps of setup slack at the slow corner (worst resampler.history[1][31]$_DFF_P_/D), so the lead is bounded at 50.0 ps
   clock_history: resampler.history_gate.gate at 222.6 ps, was 222.6 ps (slow), bypassed nothing
   clock_sram: the closest two feeds, sram_clock_feed_8 and sram_clock_feed_10, stand 5.13 um apart
   scan_reorder: 9197 flop-to-flop hops, longest 142.2 um, 55 over 25.0 um buffered at their driving flop, the longest from input_stage.word_data\[76\]$_DFF_P_
   unrepaired: 1 setup endpoints under 0.0 ps written to /work/main/build/flow/reports/cts_unrepaired.tsv
   unrepaired: SRAM input pins: worst setup slack 115.3 ps at energy_window.bank[1].ram.sram/wd_in[4] from energy_window.bank[1].we$_DFF_P_/QN
   clock_depth: clk_reg    150 clock pins, 4 to 5 buffers from the port (4: 60, 5: 90)
   repair_rounds: worst hold 7.47 ps after 8 rounds, 1 endpoints under 8 ps, 70 hold buffers added
   repair_rounds: worst hold 7.35 ps after 2 rounds, 0 endpoints under 5 ps, 15 hold buffers added

Placed with ideal clocks, ``clk_core`` had +31.2 ps (worst
``correlator.i_tree.level[8].reduce.operand[60]``), and ``clk_dfe`` -166.7 ps
on one scan lockup bound, which the tree clears, as in releases 3.0 and 3.1.
After the tree and before repair one endpoint failed, -9.3 ps from
``correlator.q_tree.level[8].reduce.operand[44]`` to ``correlator.corr_q[12]``
through 17 cells. No SRAM pin failed (+115.3 ps before repair), so the SRAM
places and the clock advance stay release 3.1's. The ``clk_reg`` tree is one
buffer deeper than release 3.1's (4 to 5 against 3 to 4), within the bound of
5. Global routing left no overflow, and detailed routing no violation.

Result
------

.. code-block:: text

   Final timing in the functional mode, extracted wires, in ps
   corner  setup WNS    setup TNS   hold WNS     hold TNS
   slow         21.8          0.0       26.0          0.0
   fast        304.1          0.0        7.4          0.0
   Router violations left: 0

``make check-targets``: utilization 56.98% (56.73% synthesized, 0.25% spare),
every target met. ``make spare-report``: 696 spares in 29 clusters, farthest
design cell 21.73 um from a cluster (bound 26 um). Sign-off at both grades is
in runs ``signoff-29`` and ``signoff-30``.
