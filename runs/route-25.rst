route-25: release 3.0's layout
==============================

Run ``route-25`` is ``make layout`` at 8 threads with the sources of commit
``aa0086c``, in build folder ``dev2``. Run ``route-26`` is the same target
in the main build folder with the sources of commit ``cdbfe61``, which changes
no layout input, and its routed DEF equals route-25's byte for byte. Runs
``signoff-21`` and ``signoff-22`` recorded it at both grades.

Steps and their reports
-----------------------

.. code-block:: text

   spares: 216 cells in 9 clusters placed and fixed
   clock_history: 512 history registers keep 126.5 ps of setup slack at the slow corner (worst resampler.history[2][30]$_DFF_P_/D), so the lead is bounded at 50.0 ps
   clock_history: resampler.history_gate.gate at 227.8 ps, was 227.8 ps (slow), bypassed nothing
   clock_sram: the closest two feeds, sram_clock_feed_5 and sram_clock_feed_7, stand 1.04 um apart
   scan_reorder: 9156 flop-to-flop hops, longest 113.2 um, 63 over 25.0 um buffered at their driving flop, the longest from control.use_fraction\[4\]$_SDFFE_PP0P_
   unrepaired: 2 setup endpoints under 0.0 ps
   unrepaired: SRAM input pins: worst setup slack 77.8 ps at energy_window.bank[2].ram.sram/wd_in[16] from energy_window.ram_ce[2]$_SDFF_PP0_/QN
   clock_depth: clk_core  8064 clock pins, 3 to 7 buffers from the port
   clock_depth: clk_reg    138 clock pins, 3 to 4 buffers from the port (3: 3, 4: 135)
   repair_rounds: worst hold 6.74 ps after 2 rounds, 3 endpoints under 8 ps, 23 hold buffers added
   repair_rounds: worst hold 8.82 ps after 4 rounds, 0 endpoints under 5 ps, 38 hold buffers added

The placed timing (clocks ideal, before any timing repair) had ``clk_core`` at
+35.0 ps, ``clk_reg`` at +708.1 ps, and the scan lockup bounds of ``clk_dfe``
and ``clk_half`` at -176.2 and -109.0 ps, which the tree clears. After the
tree and before repair, two endpoints failed, both ``control.peak.beaten``
from the ``history`` registers of the peak search (-14.2 and -3.4 ps).

Release 2.2's causes (review item R12)
--------------------------------------

==================================== ============================== ==============================
Cause                                Release 2.2                    route-25
==================================== ============================== ==============================
Long scan hops                       110.8 um hop on ``thresh[6]``, 63 hops over 25 um buffered at
                                     which fed a multiplier          the driving flop, longest 113.2 um
Hold repair at global route          479 buffers, most after the     22 buffers in rounds against 220
                                     worst stopped; 770 in all       in one call from the same tree
                                                                     (``make hold-rounds-compare``);
                                                                     433 hold buffers in all
SRAM clock feeds                     six within 1.3 um, worst drop   at most three within 5 um of
                                     at ``sram_clock_feed_9``        one, closest two 1.04 um apart
``clk_reg`` tree                     6 to 7 buffers, 229.0 ps mean   3 to 4 buffers, 175.5 ps mean
                                     insertion at SS                 at SS (tree stage), bound 5
==================================== ============================== ==============================

.. code-block:: text

   hold_compare: single: worst hold 6.74 ps before, 8.62 ps after, 220 hold buffers added, 0 endpoints under 8 ps
   hold_compare: rounds: worst hold 6.74 ps before, 6.74 ps after, 22 hold buffers added, 3 endpoints under 8 ps

The three endpoints left under the 8 ps margin at global route keep 6.74 ps
or more, and the routed ECO, which aims at 5 ps, adds nothing for them.

Result
------

.. code-block:: text

   Final timing in the functional mode, extracted wires, in ps
   slow         17.5          0.0       27.3          0.0
   fast        295.2          0.0        8.8          0.0
   SRAM input pins: worst setup slack 96.5 ps at energy_window.bank[2].ram.sram/wd_in[16]
   Router violations left: 0

Cells 40,578 with the spares, 5,006 of them (12.34%) on SLVT. The global
route ended with no overflow.
