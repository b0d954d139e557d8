signoff-29 and signoff-30: release 3.2 recorded at both grades
==============================================================

Runs ``signoff-29`` and ``signoff-30`` were ``signoff run signoff/dlsync.toml
--record -j 7`` and ``signoff run signoff/dlsync_1062.toml --record -j 7``,
side by side, on the layout of run ``route-30``, from a checkout beside the
lock at commit ``aa9f76a`` (the sources of ``5f3b8b5`` and the register block
bench). They wrote the figures of ``dlsync`` and ``dlsync-1062`` to
``runs/signoff.csv`` (commit ``97586f6``) and took about 17 minutes each.

signoff-29, 1,125 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  frozen       3 of 3 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 207 s
   PASS  corners      11 of 11 items passed, 211 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  crossings    9 of 9 items passed, 229 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  routing      6 of 6 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  macros       15 of 15 items passed, 464 s
   PASS  power        6 of 6 items passed, 486 s
   PASS  rtl          6 of 6 items passed, 523 s
   PASS  bench        16 of 16 items passed, 524 s
   PASS  exceptions   3 of 3 items passed, 529 s
   PASS  clocks       28 of 28 items passed, 530 s
   PASS  constrained  19 of 19 items passed, 530 s
   PASS  sdc          23 of 23 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 569 s
   PASS  ir           2 of 2 items passed, 667 s
   PASS  gatesim      20 of 20 items passed, 745 s
   PASS  drc          3 of 3 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 926 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 75 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync: 30 passed; not applicable: antenna, rebuilt, levels, record

signoff-30, 1,062.5 MHz, ended with:

.. code-block:: text

   SIGNOFF PASS dlsync-1062: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures
-------

============================ ================ ================ ================
Figure                       1,125 MHz        1,062.5 MHz      Release 3.1,
                                                               1,125 MHz
============================ ================ ================ ================
setup, func, SS              +31.1 ps         +83.4 ps         +33.6 ps
setup, shift, SS             +4,352.3 ps      +4,352.3 ps      +4,403.5 ps
hold, SS (both modes)        +26.9 ps         +26.9 ps         +28.0 ps
hold, TT (both modes)        +14.8 ps         +14.8 ps         +13.2 ps
hold, FF (both modes)        +7.1 ps          +7.1 ps          +6.6 ps
power at the workload        48.18 mW         47.70 mW         48.07 mW
logic power                  11.03 mW         10.56 mW         10.92 mW
IR drop VDD, VSS             0.36%, 0.53%     0.34%, 0.50%     0.53%, 0.54%
lines, branches covered      98.50%, 97.11%   98.50%, 97.11%   98.67%, 97.32%
mutants caught, all, control 93%, 85%         93%, 85%         93%, 85%
============================ ================ ================ ================

The worst setup path at 1,125 MHz runs through the correlator's adder tree,
from ``correlator.q_tree.level[8].reduce.operand[125]`` to
``correlator.corr_q[11]``. The worst hold, +7.1 ps at FF in both modes, is a
scan hop from ``resampler.history[1][86]`` to ``resampler.history[0][54]``.
The worst drop is now on VSS at ``sram_clock_feed_0`` (75.0, 68.6), 3.68 mV,
where release 3.1's was at a leaf buffer. Logic power rose 0.11 mW with the
eight new clock gates and the two more spare clusters.

Coverage fell from 1,112 of 1,127 lines to 1,115 of 1,132 and from 435 of 447
branches to 437 of 450. The one branch that the locked bench newly leaves
uncovered is the port's ``dropped`` set (``rtl/dlsync_registers_port.sv``,
``cross_req & ~in_req``) with the line under it, since that bench never lowers
a request before its acknowledge (``uncovered.txt`` of the coverage check,
against release 3.1's).
The register block bench covers it (run ``regport-sim-2``). The five
surviving mutants are release 3.1's (8, 29, 99, 101 and 105), and the register
block bench with its drop sweep passes on 101 and 105 too.
