route-28: release 3.1's layout
==============================

Run ``route-28`` is ``make layout`` at 8 threads with the sources of commit
``c1cfbe9``: release 3.1's RTL synthesized at high effort (run ``synth-4``)
and the 27 spare clusters of run ``spares-5``, in release 3.0's floorplan
with its SRAM places and layout steps. It took about eight minutes, two and a
half of them in synthesis. Runs ``signoff-26`` and ``signoff-27`` recorded it
at both grades.

Steps and their reports
-----------------------

.. code-block:: text

   spares: 648 cells in 27 clusters placed and fixed
   clock_history: 512 history registers keep 179.6 ps of setup slack at the slow corner (worst resampler.history[3][19]$_DFF_P_/D), so the lead is bounded at 50.0 ps
   clock_history: resampler.history_gate.gate at 189.9 ps, was 189.9 ps (slow), bypassed nothing
   clock_sram: the closest two feeds, sram_clock_feed_4 and sram_clock_feed_7, stand 5.15 um apart
   scan_reorder: 9192 flop-to-flop hops, longest 129.8 um, 45 over 25.0 um buffered at their driving flop, the longest from control.fraction.step\[4\]$_DFF_P_
   unrepaired: 15 setup endpoints under 0.0 ps written to /work/main/build/flow/reports/cts_unrepaired.tsv
   unrepaired: SRAM input pins: worst setup slack 121.5 ps at energy_window.bank[2].ram.sram/wd_in[26] from energy_window.bank[2].we$_DFF_P_/QN
   clock_depth: clk_reg    138 clock pins, 3 to 4 buffers from the port (3: 3, 4: 135)
   repair_rounds: worst hold 8.11 ps after 3 rounds, 0 endpoints under 8 ps, 61 hold buffers added
   repair_rounds: worst hold 7.86 ps after 4 rounds, 0 endpoints under 5 ps, 8 hold buffers added

Placed with ideal clocks, ``clk_core`` had +22.6 ps (worst
``resampler.partial_q[24]``), and ``clk_dfe`` -166.8 ps on one scan lockup
bound, which the tree clears, as in release 3.0. After the tree and before
repair 15 endpoints failed. The worst, -114.9 ps, runs from
``control.peak.history[15][1]`` to ``control.peak.beaten[15]`` through 22
cells, a rebuffered chain of the placement's repair; the next are -12.2 ps
into ``resampler.partial_q[4]`` and -9.5 ps into the energy window's sum.
None ends at an SRAM pin, which keep +121.5 ps before repair, so the SRAM
places and the clock advance stay release 3.0's, as in release 3.0.

Result
------

.. code-block:: text

   Final timing in the functional mode, extracted wires, in ps
   slow         24.0          0.0       25.6          0.0
   fast        288.1          0.0        8.3          0.0
   SRAM input pins: worst setup slack 162.3 ps at energy_window.bank[1].ram.sram/wd_in[43]
   Router violations left: 0
   Cells 39623, cell area 6787.0 um2, utilization 60.4%

The global route ended with no overflow. The SRAM clocks lead the mean flop
by 55.5 to 63.8 ps at the slow corner and 31.1 to 41.7 ps at the fast one in
the routed clock report, every SRAM above the 27 ps aim at FF. ``make
check-targets`` passed (utilization 56.98%, 56.75% synthesized and 0.24%
spare, aspect 1.400, 16 chains of 575 to 576 flops), and ``make spare-report``
passed (run ``spares-5``). The layout picture was read after the run: the
clusters spread over the logic band and the SRAM channels, with no unit left
without one.
