signoff-26 and signoff-27: release 3.1 recorded at both grades
==============================================================

Runs ``signoff-26`` and ``signoff-27`` were ``signoff run signoff/dlsync.toml
--record -j 7`` and ``signoff run signoff/dlsync_1062.toml --record -j 7``,
side by side, on the layout of run ``route-28``, from a checkout beside the
lock at commit ``c1cfbe9``. They wrote the figures of ``dlsync`` and
``dlsync-1062`` to ``runs/signoff.csv`` (commit ``29308f3``) and took about 17
and 18 minutes.

signoff-26, 1,125 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  frozen       3 of 3 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  slack        36 of 36 items passed, 189 s
   PASS  crossings    9 of 9 items passed, 193 s
   PASS  macros       15 of 15 items passed, 350 s
   PASS  routing      6 of 6 items passed, 381 s
   PASS  exceptions   3 of 3 items passed, 482 s
   PASS  clocks       28 of 28 items passed, 482 s
   PASS  constrained  19 of 19 items passed, 482 s
   PASS  sdc          23 of 23 items passed, 483 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  bench        16 of 16 items passed, 539 s
   PASS  power        6 of 6 items passed, 560 s
   PASS  rtl          6 of 6 items passed, 629 s
   PASS  ir           2 of 2 items passed, 688 s
   PASS  gatesim      20 of 20 items passed, 771 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 917 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 66 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync: 30 passed; not applicable: antenna, rebuilt, levels, record

signoff-27, 1,062.5 MHz, ended with:

.. code-block:: text

   SIGNOFF PASS dlsync-1062: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures
-------

============================ ================ ================
Figure                       1,125 MHz        1,062.5 MHz
============================ ================ ================
setup, func, SS              +33.6 ps         +85.9 ps
setup, shift, SS             +4,403.5 ps      +4,403.5 ps
hold, SS (both modes)        +28.0 ps         +28.0 ps
hold, TT (both modes)        +13.2 ps         +13.2 ps
hold, FF (both modes)        +6.6 ps          +6.6 ps
power at the workload        48.07 mW         47.60 mW
logic power                  10.92 mW         10.46 mW
IR drop VDD, VSS             0.53%, 0.54%     0.50%, 0.51%
lines, branches covered      98.67%, 97.32%   98.67%, 97.32%
mutants caught, all, control 93%, 85%         93%, 85%
============================ ================ ================

The worst setup path at 1,125 MHz runs from the correlator's adder tree
(``correlator.i_tree.level[8].reduce.operand[21]``) to ``correlator.corr_i[12]``.
The worst hold is at FF in shift mode, from the input ``rst_reg_n`` to the
first stage of its synchronizer (+6.6 ps), and in functional mode from
``reg_wdata[6]`` to ``registers.port.in_wdata[6]`` (+8.0 ps). The worst drop
is at ``clkbuf_leaf_20_clk_core`` (182.5, 12.7). The five surviving mutants
are release 3.0's (8, 29, 99, 101 and 105).
