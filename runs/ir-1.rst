ir-1: the final report's static drop against sign-off's
========================================================

Run ``ir-1`` compared the static IR drop that the layout flow's final report
prints for release 2.3 with sign-off's ``ir`` check of the same layout, found
what each analysis assumes, and added ``make drop-report`` (commit
``b7bf73d``), which repeats the final report's analysis and runs it again with
the workload's activity and sign-off's supply model. It read release 2.3's
build of run ``signoff-19`` (the change's routed database, DEF, netlist and
SPEF, the final report's log ``6_report.log``, and sign-off's ``ir``,
``power`` and ``activity`` folders) and release 2.2's routed results of the
same build. No layout was changed. Every router session ran on 2 threads.

``make drop-report GRADE=1062 FLOW_THREADS=2
DROP_RESULTS=<release 2.3 results>`` took 37 s: the workload on the final
netlist in the simulator, then two sessions of the router on the routed
database.

================================ ========================== ========================== ==========================
Figure                           Final report as it stands  ``make drop-report``,      Sign-off ``ir``
                                 (stock mode)               workload mode
================================ ========================== ========================== ==========================
power                            77.40 mW                   47.39 mW                   47.38 mW
logic power                      61.41 mW                   10.255 mW                  10.238 mW
SRAM power                       15.99 mW (Liberty, SS)     37.14 mW (2.14 Liberty,    37.15 mW (2.15 Liberty,
                                                            35.0 assumed)              35.0 assumed)
supply                           0.63 V (slow corner)       0.70 V (typical)           0.70 V (TT)
VDD worst drop                   34.58 mV, 5.49%            3.43 mV, 0.49%             2.95 mV, 0.42%
VDD worst cell pin, M1           ``_53441_``                ``sram_clock_feed_9``      ``sram_clock_feed_9``
                                 (174.096, 103.410)         (150.174, 88.830)          (150.174, 88.83)
power within 2 um of it          1,411.9 uW (96 cells)      84.0 uW (64 cells)         84.1 uW
VSS worst drop                   36.41 mV, 5.78%            4.75 mV, 0.68%             3.59 mV, 0.51%
VSS worst cell pin, M1           ``_53119_``                ``sram_clock_feed_6``      ``clkbuf_leaf_0_clk_core``
                                 (179.010, 103.140)         (150.066, 88.560)          (150.012, 88.56)
power within 2 um of it          892.8 uW (102 cells)       84.0 uW (55 cells)         84.1 uW
================================ ========================== ========================== ==========================

Sign-off names ``clkbuf_leaf_0_clk_core`` and ``sram_clock_feed_6`` on VSS
at equal drop, on the same rail 54 nm apart. Sign-off's power within 2 um was
summed here from its ``power/instances.tsv`` with the assumed SRAM power
added, at the cell centres of the routed DEF.

The logs
--------

The final report (``eco/flow/logs/asap7/dlsync/base/6_report.log``) gives no
place for its worst drop:

.. code-block:: text

   96   Net              : VDD
   97   Corner           : slow
   98   Total power      : 7.74e-02 W
   99   Supply voltage   : 6.30e-01 V
   103  Worstcase IR drop: 3.46e-02 V
   104  Percentage drop  : 5.49 %
   109  Net              : VSS
   116  Worstcase IR drop: 3.64e-02 V
   117  Percentage drop  : 5.78 %

The stock mode of ``make drop-report`` (``6_drop_stock.log``) repeats it to
the last printed digit and names the pins:

.. code-block:: text

   58  drop: power 77.40 mW: logic 61.412 mW, SRAMs 15.988 mW from Liberty and 0.000 mW assumed
   59  drop: VDD fed at its 22 pin shapes on M9
   75  drop: VDD worst 34.58 mV (5.49%) at _53441_/VDD (174.096, 103.410) M1, 96 cells within 2 um drawing 1411.9 uW
   90  drop: VSS worst 36.41 mV (5.78%) at _53119_/VSS (179.010, 103.140) M1, 102 cells within 2 um drawing 892.8 uW

The workload mode (``6_drop_workload.log``):

.. code-block:: text

   26  drop: activity of 173721 of 176296 pins from .../workload.saif, 2575 clock pins at the constraints' periods
   38  drop: power 47.39 mW: logic 10.255 mW, SRAMs 2.137 mW from Liberty and 35.000 mW assumed
   50  Worstcase IR drop: 3.44e-03 V
   51  Percentage drop  : 0.49 %
   55  drop: VDD worst 3.43 mV (0.49%) at sram_clock_feed_9/VDD (150.174, 88.830) M1, 64 cells within 2 um drawing 84.0 uW
   65  Worstcase IR drop: 4.75e-03 V
   70  drop: VSS worst 4.75 mV (0.68%) at sram_clock_feed_6/VSS (150.066, 88.560) M1, 55 cells within 2 um drawing 84.0 uW

The router's own line (3.44 mV) takes every node of the grid, and the
``drop:`` line only the cell pins. Sign-off (``signoff/dlsync-eco/ir``,
``VDD.log`` and ``VSS.log``, and ``report.json``):

.. code-block:: text

   VDD.log:5   Total power      : 4.74e-02 W
   VDD.log:6   Supply voltage   : 7.00e-01 V
   VDD.log:10  Worstcase IR drop: 2.95e-03 V
   VSS.log:10  Worstcase IR drop: 3.59e-03 V
   VSS.log:11  Percentage drop  : 0.51 %
   drop/VDD  0.42114 % (at most 3), 2.95 mV at sram_clock_feed_9 (150.174, 88.83)
   drop/VSS  0.51286 % (at most 3), 3.59 mV at clkbuf_leaf_0_clk_core (150.012, 88.56)
   note      static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9

What differs, item by item
--------------------------

Each item was measured by a session of the router on the same routed
database that changed one input of the final report's analysis at a time,
starting from the stock analysis. The sessions' scripts stayed in the build
folder.

============================================ ============== ==============
Session                                      VDD            VSS
============================================ ============== ==============
final report (stock mode)                    34.58 mV       36.41 mV
each cell's power set to sign-off's          3.81 mV        5.31 mV
(47.38 mW), slow corner, 0.63 V
and M8 and M9 at sign-off's 0.401 ohm a      3.82 mV        5.31 mV
square
and a supply of 0.70 V                       3.44 mV        4.78 mV
the same read from the routed DEF, no        3.44 mV        4.78 mV
Liberty
the same in OpenROAD 26Q2                    2.95 mV        3.59 mV
============================================ ============== ==============

Activity and power per cell
  The final report sets no activity, so the timing tool's default (0.1
  transitions per clock period at each input) is propagated through the
  logic. It grows along adder and XOR chains. At the worst VDD pin, in the
  resampler's interpolator (adders fed by ``resampler.history`` and
  ``resampler.digits`` that feed ``resampler.partial_i``), the output of
  ``_53246_`` (XNOR2x2) toggles 1.136e11 times a second, 107 times a
  ``clk_core`` cycle, where the workload gives 2.63e8 (0.25 a cycle). The 96
  cells within 2 um of that pin draw 1,411.9 uW by default and 20.0 uW in the
  workload. The logic draws 61.4 mW instead of 10.3 mW. This is the cause of
  the 5.49%: with sign-off's power for each cell and everything else the
  final report's, the drop falls from 34.58 to 3.81 mV. ``make
  drop-report`` takes the activity of every pin from the workload run on the
  final netlist (SAIF, about 30 s), except the 2,575 pins of the clock tree ahead
  of the gates, which keep the constraints' clocks at the periods that the
  workload runs. Its logic power is 10.255 mW against sign-off's 10.238 mW.
SRAM power
  The final report gives the 11 SRAMs their Liberty power at SS with default
  activity, 15.99 mW. Sign-off adds the specification's assumed power for the
  drop analysis (4.0 mW for each ``fakeram_256x128``, 2.0 for
  ``fakeram7_64x256``, 0.5 for each ``fakeram7_64x21``, 35.0 mW in all) to
  their Liberty power at the workload. ``make drop-report`` reads those
  values from the locked limits. They raise the worst drop by 0.18 mV on each
  net (3.25 and 4.57 mV without them).
Supply sources
  Both analyses feed each net at its 22 pin shapes on M9, the full height of
  the mesh, as ideal sources. The flow's analysis takes the net's block pins
  when there are any and makes up a bump pattern only where there are none.
  The configuration gives no ``power.sources``, so sign-off feeds the block
  pins too. ``make drop-report`` counts the pin shapes of each net and stops
  where a net has none.
Corner and supply
  The final report analyzes the slow corner at its 0.63 V. Sign-off and the
  workload mode take the typical corner at 0.70 V. At equal power the current
  is 10% lower at 0.70 V and the percentage is taken of a higher supply
  (3.82 to 3.44 mV above). The final report's slow-corner power also depends
  on whether the fast corner is loaded: read alone, the slow corner gives
  71.77 mW and 25.92 mV (4.11%) on VDD. The stock mode reads both, as the
  final report does. Why the second corner changes the first's power was not
  traced.
Layer resistance
  ``setRC.tcl`` gives M1 to M7 per length and V1 to V8 per cut. Times each
  layer's width these equal sign-off's values (M1 1.268, M2 0.832, M7 0.401 ohm a
  square, V1 17.2 ohm a cut). The hook ``final_report_pre.tcl`` gives M8 and
  M9 8.4e-3 and 8.9e-3 kohm/um, 0.336 and 0.356 ohm a square at their width
  of 0.04 um, where sign-off takes 0.401. Setting sign-off's values changed
  the worst VDD drop by 0.01 mV, so the hook stays as it is.
Tool
  The final report and ``make drop-report`` run in the router, sign-off in
  OpenROAD 26Q2. From the same DEF, resistances, powers and supply, OpenROAD
  gives sign-off's 2.95 and 3.59 mV exactly, without sign-off's conversion of
  pins to wires, and the router gives 3.44 and 4.78 mV. The two build
  different grids. The router's VDD netlist (``write_pg_spice``) has 490,680
  resistors with 51,204 joins between M1 and M2, OpenROAD's 754,508 with
  264,556. Over the pins where OpenROAD reads more than 1.5 mV, the router reads
  1.17 times as much at the median (1.00 to 1.35 on VDD, 1.01 to 1.41 on
  VSS). This is the gap that remains between ``make drop-report`` and
  sign-off. In OpenROAD 26Q2 with Liberty loaded, ``set_pdnsim_inst_power``
  adds the given power to the computed one (113 mV on VDD in such a session,
  against 2.95 mV without Liberty),
  where the router replaces it, so the step cannot move to OpenROAD as it
  is.

The change
----------

``flow/report_drop.tcl`` runs in the flow's setting, in two modes:

- ``stock`` reads both corners, ``6_final.sdc``, ``setRC.tcl``, the hook and
  ``6_final.spef``, and analyzes the slow corner at ``PWR_NETS_VOLTAGES``,
  as the final report does.
- ``workload`` reads the typical corner's libraries (``TC_NLDM_LIB_FILES``
  and the SRAMs'), the flow's input SDC (the final SDC names the slow library
  in its driving cells), the same resistances and SPEF, and the SAIF of the
  workload run on ``6_final.v`` (``read_saif``). It fails unless every pin
  has an activity from the SAIF or a clock, adds the assumed power to each
  SRAM with ``set_pdnsim_inst_power`` and analyzes at ``TC_VOLTAGE``.

Each mode writes ``drop_MODE.txt`` with the power, the pin shapes that feed
each net, and each net's worst cell pin with the power within 2 um of it,
beside the voltage of every cell pin (``drop_MODE_NET.csv``) and the power of
every cell (``drop_MODE_power.tsv``). The target then prints the final
report's own lines and both summaries. It is a target of its own, not part
of ``final-report`` or ``layout``, so the final stage and the release flow
are unchanged. For release 3.0 run ``make drop-report`` after ``make
layout``. For another build give ``DROP_RESULTS`` (its results folder),
``DROP_WORK`` and the ``GRADE`` that it was signed off at. Release 2.3 is the
1,062.5 MHz grade (``GRADE=1062``).

The target was seen failing on bad inputs:

- a SAIF read one level too high (``DROP_SCOPE=dlsync_tb``): ``no workload
  activity on 173721 pins, such as _39495_/A ...``;
- limits without ``[power]``: ``drop-report: no [power] macro_mw in ...``;
- a case folder that does not exist: the bench ends with ``BENCH FAIL`` and
  no drop is computed.

Release 2.2
-----------

``make drop-report`` on release 2.2's routed results of the same build gave
the same stock figures (77.40 mW, 34.58 and 36.41 mV at ``_53441_`` and
``_53119_``) and, in the workload mode, 47.39 mW (logic 10.250 mW) with 3.43
and 4.75 mV at ``sram_clock_feed_9`` and ``sram_clock_feed_6``, as for
release 2.3. Release 2.2's sign-off gave 2.95 mV on VDD and 3.59 mV on VSS,
the latter at the same place (runs ``signoff-17`` and ``trace-1``).

Not checked
-----------

Sign-off's ``ir`` check remains the judge, and ``make drop-report`` judges
no limit. Why the router's grid reads 17% more than OpenROAD's was found
only as far as the different joins between M1 and M2; which model is nearer
to the layout was not checked, for example by a circuit simulation of the
grid. The workload's activity comes from a run with zero-delay logic, as
sign-off's does, so glitches are left out of both. The SRAM power is the
specification's assumption, and the SRAMs' Liberty is typical-only, so every
figure here is an estimate. Release 3.0's layout was not built, so the
target has not run on it.
