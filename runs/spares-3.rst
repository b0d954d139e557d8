spares-3: which spare flops sign-off times as clocked
=====================================================

Run ``spares-3`` read the timing of release 2.2's sign-off (build of run
``signoff-17``, commit ``42407f1``) to find which of the 34 spare flops are
clocked in each mode and corner. Nothing in the layout was changed. The
integration notes (Spare cells) and the README's weak points say that the
spare flops are timed as clocked because both modes' constraints take each
spare gate's output as unknown (``set_logic_dc`` on ``spare_*_gate/GCLK``).
Sign-off's own timing does not bear this out in functional mode.

Register rows
-------------

Sign-off's timer writes one ``register`` row for each register clock pin in
``timing/<mode>/<corner>/sta.tsv``. After the pin come six fields: on a
macro, tied, clocked, ideal, and the rise and fall slews (ns). Sign-off wrote
all six files (func and shift at SS, TT and FF). In functional mode the 34
spare rows stand together at lines 137242 to 137275 of each file:

.. code-block:: text

   timing/func/SS/sta.tsv
   122695  register  registers.core.thresh[6]$_SDFFE_PP1P_/CLK  0  0  1  0  0.028062  0.025519
   137242  register  spare_00_flop_0/CLK                        0  1  0  0  0.026786  0.019845
   137275  register  spare_16_flop_1/CLK                        0  1  0  0  0.025911  0.019259
   timing/func/FF/sta.tsv
   137242  register  spare_00_flop_0/CLK                        0  1  0  0  0.012448  0.010503

   timing/shift/SS/sta.tsv
   137234  register  spare_00_flop_0/CLK                        0  1  1  0  0.026786  0.019845
   137531  register  spare_16_flop_1/CLK                        0  1  1  0  0.025911  0.019259
    54599  sink      clk_dfe  spare_00_flop_0/CLK  0.245982
   timing/shift/FF/sta.tsv
   137234  register  spare_00_flop_0/CLK                        0  1  1  0  0.012448  0.010503

The TT files give the same rows at the same lines. Counted over all rows of
each file:

===== ====== ============================ ========================= ==================
Mode  Corner Spare flops tied, unclocked  Spare flops tied, clocked  Other register pins
===== ====== ============================ ========================= ==================
func  SS     34                           0                         9,169 clocked
func  TT     34                           0                         9,169 clocked
func  FF     34                           0                         9,169 clocked
shift SS     0                            34                        9,169 clocked
shift TT     0                            34                        9,169 clocked
shift FF     0                            34                        9,169 clocked
===== ====== ============================ ========================= ==================

The other register pins are 9,158 flops and clock gates and the 11 SRAMs,
none tied. In functional mode no spare flop clock pin has a ``sink`` row, no
timed path starts at a spare flop, and the only slack rows that name a spare
flop are the two setup rows of ``spare_08_flop_0/SI`` and
``spare_16_flop_0/SI``, which ``scan_in[1]`` and ``scan_in[4]`` reach under
the constraints' maximum delay from ``scan_in``. In shift mode all 34 have a
``sink`` row (26 on ``clk_core``, 4 on ``clk_dfe``, 2 on ``clk_half``, 2 on
``clk_reg``), every spare flop is a timed end and a timed start in both setup
and hold, and the scan paths through them are timed at every corner.

So no spare flop is clocked in functional mode at SS, TT or FF, and all 34
are clocked in shift mode at SS, TT and FF, where ``scan_en`` opens each gate
through its test enable. The ``tied`` field is 1 in both modes because the
timer's logic simulation holds the gate's output at 0 from the netlist alone,
before the constraints are read. Sign-off's items ``clocked/func`` (0
registers whose clock pin can switch and takes no clock) and ``clock/func``
(0 register clock pins have no clock) passed, and they did not flag the 34
pins.

The warning
-----------

Each of the six ``sta.log`` files of sign-off's timing opens with 34 lines
of one warning, two for each of the 17 spare gates. In
``timing/func/SS/sta.log``, lines 1 to 17 and 18 to 34:

.. code-block:: text

   1   [WARNING STA-1521] propagated logic value 0 differs from constraint value of X on pin spare_00_gate/GCLK.
   17  [WARNING STA-1521] propagated logic value 0 differs from constraint value of X on pin spare_16_gate/GCLK.
   30  [WARNING STA-1521] propagated logic value 0 differs from constraint value of X on pin spare_00_gate/GCLK.

The same 34 lines stand in ``timing/func/SS/audit.log``,
``timing/shift/SS/audit.log``, ``crossings/func/sdc.log``,
``crossings/shift/sdc.log`` and ``power/clocks.log``, and in the same files of
the release run's folder. The project's clock report and hold report
(``checks/clock_report/*.log``, ``checks/hold_report/*.log``) give 51 such
lines each, the 34 on ``GCLK`` and 17 on ``spare_*_gate/ENA``, because they
also take the enables as unknown.

What decides it
---------------

An OpenROAD session of its own read sign-off's final database, Liberty and
SS parasitics with the functional constraints, as sign-off does. The gate's
output became unknown (``X``) once the constraints were read, yet the path
from ``spare_00_flop_0`` to ``spare_00_flop_1/SI`` gave ``No paths found``.
With ``set_logic_dc`` on ``spare_*_gate/ENA`` added in the same session, the
path was timed:

.. code-block:: text

   as constrained:          No paths found.
   with enables as unknown: spare_00_flop_1/SI (SDFHx1_ASAP7_75t_R)  4183.46  345.41  3838.05 (MET)
   shift, as constrained:   spare_00_flop_1/SI (SDFHx1_ASAP7_75t_R) 10116.09  345.41  9770.68 (MET)

So the tied-low enable, not the gate's output, keeps the clock from the spare
flops in functional mode. The layout flow and the project's own timing checks
take the enables as unknown (``flow/spares_timing.tcl``), which is why they
clock the spare flops and sign-off does not.

An unused spare flop drives only the scan input of the next element of its
chain, which ``scan_en`` = 0 leaves unread, so no functional path depends on
it. The functional timing of sign-off therefore misses nothing of the design
today. A spare flop that a metal change takes into use is clocked in
functional mode only once its gate's enable is tied to a live signal.

Not checked
-----------

Sign-off was not run again and its configuration was not changed. The
session above followed sign-off's reading at SS only and did not build
sign-off's own fields. Whether the timer would clock the spare flops with
``set_logic_dc`` on the enables in the delivered constraints was not tried on
sign-off.
