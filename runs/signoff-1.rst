signoff-1: first whole sign-off run
===================================

Run ``signoff-1`` was ``signoff run signoff/dlsync.toml -j 8`` (27 minutes) on
the layout that ``make FLOW_THREADS=12 layout`` built from commit ``22ccf3c``
(RTL of ``5974df2``). An earlier attempt, ``signoff-0``, could not read the final
netlist at all:

.. code-block:: text

   ERROR rtl  ... final.v:218109: ERROR: Cannot add cell `\sram_clock_feed_0' because a signal
              with the same name was already created
   FAIL  parasitics  11 of 45477 loaded nets have no or partial parasitics: sram_clock_feed_0, ...

The SRAM clock feed buffers and their nets had the same names. The nets were
renamed ``sram_clock_tap_N`` and the layout rebuilt, which gave this run.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL dlsync (not signed off): 26 passed; failed: crossings, drc, record
   FAIL  crossings  fail pending/reset/rst_core_n: nothing fails under the pending row ...: remove the row
   FAIL  drc        fail rule/M7.W.2: 98 of 'Max. horizontal width of M7 : 640nm' at (178.96, 89.07) ...
                    fail rule/V6.S.1-2-3: 1024 of 'Min. spacing between V6 : 45nm' at (178.48, 89.19) ...
   ERROR record     runs/signoff.csv has no row for dlsync: run once with --record, and commit it

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, placement, macros, grid, routing, power, ir, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals.

============================== =================================
Figure                         Value
============================== =================================
Setup WNS func SS / TT / FF    +32.8 / +275.5 / +367.6 ps
Hold WNS func SS / TT / FF     +46.3 / +28.6 / +17.9 ps
Hold WNS shift SS / TT / FF    +43.3 / +28.5 / +17.9 ps
Clock skew (sign-off)          16.8 ps
Clock slew at TT               28.3 ps
Port skew                      10.3 ps
Static IR drop                 1.95% (13.7 mV)
Power                          78.7 mW, of which SRAMs 68.0 mW
Placed cells, cell area        41,004, 6,597.2 um2
Die, core                      218.70 x 157.41 um, 214.38 x 153.09 um
Utilization (routed)           59.8%
Lines, branches covered        98.6%, 97.2%
Mutants caught                 93% overall, 85% in control logic
Throughput, strobe latency     983.04 Msample/s, 25 to 26 cycles
============================== =================================

Diagnosis and fix
-----------------

The crossing failure is only the stale pending row of the reset bypass, which
the instantiated AO22 bypass had fixed: the row was removed.

Both DRC rules come from the power grid. M6 and M8 both run east-west, so the
grid climbed from M6 straight to M9 with one via stack. That left an M7 landing
as wide as the 1.6 um M9 strap, over M7's 640 nm limit, and the stack placed its
V6 cuts closer than 45 nm. The grid now has 0.544 um M7 straps under the M9
straps and connects one layer pair at a time, with a cut pitch of 78 nm on V6.

The record check needs a run with ``--record``; the next whole run writes
``runs/signoff.csv``.
