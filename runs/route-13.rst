route-13: the pins of release 1.1 at the flow's 8 threads
==========================================================

Run ``route-13`` was ``make layout`` with 8 threads on the sources of run
``route-11`` (commit ``47354a2``, the sources of release 2.0) with two changes
only: every pin placed from the pin table of release 1.1 (run ``pins-1``), and
the report of the failing setup paths after the clock tree and before its
repair (commit ``2c3fa68``). Beside it, the tree stage of run ``route-11`` was
run again from its own placement with that report (run ``route-11`` again, 8
threads). Its tree database came out bit for bit equal to run ``route-11``'s,
so the report changes nothing, and the two runs differ only in the pins.

Run ``route-13`` ended with the figures of run ``route-12`` to the last digit:
the same 97 failing endpoints before repair (WNS -88.4 ps, TNS -3,130.6 ps),
39,620 cells of 6,760.4 um2, and 10,645 SLVT cells (26.87%). Its logic power
came to 10.75 mW again (sign-off with ``--only``). So the thread count of run
``route-12`` did not cause its difference from run ``route-11``. The pins did.

Failing setup paths before repair, grouped by ``scripts/unrepaired_paths.py``
(no port path, SRAM pin or clock gate enable failed in either run):

.. list-table::
   :header-rows: 1

   * - Group
     - route-11: endpoints, worst, total (ps)
     - route-13: endpoints, worst, total (ps)
     - route-13: cells on them moved to SLVT
   * - register to register, resampler
     - 43, -58.4, -915.0
     - 65, -88.4, -2,594.2
     - 330
   * - register to register, correlator
     - 2, -2.7, -5.0
     - 29, -57.8, -493.7
     - 112
   * - register to register, control
     - 1, -75.8, -75.8
     - 3, -33.1, -42.7
     - 22

The group that grew is the resampler's products: every failing resampler path
starts at a ``history`` register, which holds a sample for the interpolation
filter, and ends at a ``partial_i`` or ``partial_q`` register. Each
``history`` bit is a multiplier operand and reaches 13 or more gates through
one inverter. Two things make the path late, in both runs:

- The ``history`` registers sit behind the RTL's clock gate ``history_gate``,
  whose branch reaches them 36 ps (route-11) and 49 ps (route-13) after the
  capturing ``partial`` registers.
- The ``history`` register is a scan flop of drive 1 (``SDFHx1``) driving
  15 fF, and its output takes 172 to 187 ps, a fifth of the period. The
  repairs could not size it, because the flow barred every scan flop from
  repair, so they sped up the cones behind it instead.

In run ``route-13`` the resampler's placement is flatter and wider with
1.1's pins (the pictures of both runs), the data part of the worst path is
38 ps longer (765 against 727 ps from the flop's output), and the correlator's
last adder stage joined the failing set.

.. code-block:: text

   route-13, worst path before repair (SS)
   resampler.history[2][25]$_DFF_P_/CLK   367.7   behind history_gate and three buffer levels
   resampler.history[2][25]$_DFF_P_/QN    540.0   SDFHx1, 15.1 fF, 172.4 ps
   resampler.partial_i[9]$_DFF_P_/D      1305.5   data arrival
   resampler.partial_i[9]$_DFF_P_/CLK    1260.2   (319.0 ps after the edge)
   slack                                 -88.4

The repairs spent far more than the failing paths needed. After the tree they
resized 10,180 cells (7,994 to another threshold voltage), and at global
route 6,823 more (4,972), where run ``route-11`` needed 5,811 and 3. Of the
7,393 cells that went to SLVT after placement, only 464 lie on the paths that
failed before repair. A global route of each tree database, timed before its
repair, found no failing endpoint in either run (worst +2.6 ps in route-13,
+6.7 ps in route-11), and 11 against 8 endpoints under 15 ps. The repair at
global route aims about 1% of the period above the margin, so in route-13 it
swept these near misses with threshold swaps over their cones.
