synth-2: synthesis meets the clock after the controller is re-pipelined
=======================================================================

Run ``synth-2`` synthesized the RTL of commit ``5974df2`` with the constraints
of the ``func`` mode (``make FLOW_THREADS=4 synth``).

Cause
-----

In ``place-1`` synthesis reported 33,052 cells (8,593 of them registers, area
17,992.3 um2) and estimated that the clock of 941 ps was missed by 416 ps after
layout. With the clock out of reach, synthesis aimed at what it could reach
instead. The two log lines are kept with the tool notes in ``tools/logs/``.

The numerator of the fraction, R - L, was written beside L - R and a choice of
the two, and synthesis built both as one shared carry network of about 2.3 ns.
With one path out of reach, synthesis relaxes the whole clock and maps slow
ripple adders everywhere, so every unit then missed by 100 to 200 ps.

Fix
---

The numerator is formed on its own carry chain, the path-entry compares and the
lock-test sum are registered, and the divider takes one, two, two and one
quotient bits in four stages. The controller then meets a 700 ps clock alone.
The resampler's antenna selection in front of its products became the next
worst path, so its history now rotates one lane a cycle and the products read
fixed bits. The strobe leaves two cycles later than before.

================================ ================== ==================
Item                             place-1            synth-2
================================ ================== ==================
Synthesis estimate at 941 ps     -416 ps, relaxed   +4 ps, met
Cells                            33,052             33,417
Controller cells                 10,112             8,817
Strobe latency (bench)           23 to 24 cycles    25 to 26 cycles
LVT / RVT / SLVT                 6.5 / 88.2 / 5.3%  18.7 / 74.2 / 7.1%
================================ ================== ==================

With the setup uncertainty raised from 30 to 90 ps the netlist still met the
clock, and at 150 ps it missed by 31 ps, so the margin is about 60 to 90 ps.
The synthesized netlist was proved equal to the RTL. Placement, the clock
tree and routing of this netlist are in later runs.
