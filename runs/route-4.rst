route-4: the chain order after the tree breaks three functional nets
=====================================================================

Run ``route-4`` was ``make layout`` with the fixes of run ``hold-1`` (hold
margins of 8 and 5 ps, chains put in order by clock leaf after the tree, own M5
straps over the coefficient SRAMs), in a build folder of its own at 8 threads,
followed by a whole sign-off run on its database.

What it gained
--------------

The scan chains changed clock net on 587 of 8,566 flop-to-flop steps after the
new order, against 3,637 before it. The repair after the tree inserted 117
hold buffers (3,047 in ``signoff-3``), the one at global route 157 (419), and
the ECO in shift mode 36 (279). Sign-off's slack check passed at every corner,
with setup at SS +20.2 ps and hold +26.4, +14.8 and +7.9 ps at SS, TT and FF.

What failed
-----------

.. code-block:: text

   FAIL  equiv   5 of 6 items passed
         fail registers: 93 of 8587 registers' next states differ from the synthesised
         netlist: control.peak.beaten[14], control.peak.fetch_center[31], ...
   ERROR power   the workload test=workload fails on the final netlist: BENCH FAIL
         [workload] tim_strobe 0: got position 299 fraction 32 ..., expected position 300 fraction 17

The repair before the tree had moved a few scan inputs behind functional
inverters (a scan input on a flip-flop's output net, behind two inverters that
also drive logic). Where such a path led to the end of a chain segment, the
new script moved the first pin of the path to the new last flip-flop, and that
pin was the input of a functional inverter. Three functional inputs changed
driver, which altered 93 registers. The IR check did not run, because it needs
the workload's power.

Fix
---

At the end of a segment the script now moves only the input of cells that
serve the chain alone, with an even number of inversions after them, and
otherwise the chain pin itself. It also notes the driver of every functional
input before the new order and stops the flow if any of them changed. Run on
the placed database of this run with the old rule, that check stopped with
``3 functional inputs changed driver, such as _45527_/A rebuffer1545/A
rebuffer5479/A``. With the new rule all 114,507 functional inputs keep their
drivers.
