route-11: register clock gates from synthesis
=============================================

Run ``route-11`` was ``make layout`` with 8 threads on the sources of commit
``ec874de``: synthesis turns the enables of registers into clock gates of the
kit's ``ICGx1``, and the scan swap puts each new gate's test enable on
``scan_en``. The RTL, constraints and layout settings are those of run
``route-9``.

Synthesis put in 65 gates over 367 register bits: 45 bits of ``clk_reg``
(the host port's crossing registers), and on ``clk_core`` 192 bits of the
controller (the peak capture among them), 116 of the resampler (the SRAM
address and write registers among them) and 14 of the core registers. It left
out a gate wherever the enable was late, as for the resampler's coefficient
digits, and gave no gate to 6 bits in small sets. The options came from short synthesis trials on the same sources, judged
by the gate count alone: the default gave 65 gates over 367 bits; leaving out
registers whose clock the RTL already gates gave the same count; a least set
of one bit gave 57 gates over 322 bits; a weight on power gave 12 gates over
322 bits and 36,586 cells against 34,918. The default was kept, as it gates
the most bits with the fewest cells. Synthesized alone, the resampler gated
169 of its bits but not the coefficient digits, whose enable lies on the
block's latest paths. The scan swap moved all 65
test enables onto ``scan_en`` and removed the 65 tie cells that the floorplan
had given them. The equivalence of the synthesized and of the placed netlist
with the RTL passed (``make equivalence equivalence-placed``, exit 0).

.. code-block:: text

   overflow: Total          4047956        724973           17.91%             0 /  0 /  0
   corner  setup WNS    setup TNS   hold WNS     hold TNS
   slow         15.7          0.0       31.1          0.0
   fast        336.8          0.0       11.2          0.0
   Router violations left: 0
   Cells 38800, cell area 6658.3 um2

The routed ECO changed nothing in the functional mode and mended a hold miss
of 5.6 ps in the shift mode (11.2 ps after it). Sign-off with ``--only`` on
placement, bench, slack, power, clocks and goals passed all but the goals,
which failed only because the logic power row of ``signoff/pending`` had
nothing left to cover: the logic came to 10.32 mW against 10.71 mW in run
``signoff-9`` (estimates). The split (``scripts/power_split.py``): sequential
4.08 against 4.48 mW, combinational 3.71 against 3.78, clock tree 2.54
against 2.45. The flip-flops behind the new gates take a clock edge only for a
load, and the hold multiplexers before them are gone, while the 65 gates and
their branches add to the tree.

The project's own checks on this layout passed: 0.52% of hold buffers (419),
``clk_core`` skew 68.8 ps with the SRAM pins at SS, worst insertion 308.1 ps
(``clk_half`` at SS), ``clk_core`` to ``clk_half`` 10.8 ps at TT, SLVT 12.94%,
all 16 chains shifting, no unknown control output after reset, and
``check_targets`` 0 failed with a starting utilization of 56.71%.

The pins kept their edges, layers and groups. Against release 2.0's first
layout (run ``signoff-9``), 301 of the 344 stand where they stood, the
``tim_*`` group 1.3 um away and 17 scan pins up to 15.8 um, so they stand
apart from release 1.1's as before (``dfe_*`` 27.6 um south, ``clk_core`` and
``clk_half`` 3.7 um west, ``tim_*`` 13.0 um east). Run ``route-12`` tried
1.1's positions on this netlist.
