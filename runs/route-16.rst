route-16 and route-17: the sources of release 2.1
=================================================

Both runs were ``make layout`` with 8 threads on the sources of release 2.1:
the pins of release 1.1 (commit ``de18b3f``), scan flops that the repairs may
size (commit ``71f8686``), and the energy banks' data gated by each bank's own
``ce`` and ``we`` (commit ``2a1509e``). Run ``route-17`` also barred scan flops
on SLVT (commit ``3491d0d``). Both were judged by sign-off with ``--only
bench,placement,power,slack,goals`` (all passed) and, for route-16, by every
own check (all passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14
     - route-16
     - route-17
   * - Failing before repair (endpoints, WNS, TNS)
     - 30, -92.5, -1,216.2 ps
     - 22, -42.5, -328.0 ps
     - 38, -37.2, -308.5 ps
   * - Cells, cell area
     - 39,157, 6,687.1 um2
     - 40,611, 6,789.0 um2
     - 39,494, 6,762.8 um2
   * - SLVT cells
     - 10.95%
     - 17.49%
     - 19.49%
   * - Setup, hold (sign-off, SS/FF)
     - +25.2, +9.1 ps
     - +28.5, +7.0 ps
     - +46.3, +8.3 ps
   * - Logic power (sequential, combinational, clock tree)
     - 10.427 mW (4.207, 3.578, 2.642)
     - 10.450 mW (4.560, 3.591, 2.299)
     - 10.445 mW (4.274, 3.717, 2.454)
   * - SRAM clock advance at FF, least
     - 30.2 ps
     - 25.4 ps
     - 30.0 ps

The gated write data changed the placement more than its 388 cells suggest:
the repair at placement swapped 12,016 cells to another threshold voltage in
run ``route-16`` against 2,791 in run ``route-14``, and 714 hold buffers served
SRAM inputs. In run ``route-16`` the repairs moved 949 scan flops to SLVT, 294
of them to drive 4, and these drew 1.48 mW of the 4.56 mW of sequential power
(sign-off's power by instance). Run ``route-17`` barred SLVT scan flops: the
sequential power fell to 4.27 mW, while the combinational cells and the tree
took back most of it, so the logic came to 10.445 mW, 0.055 mW under its goal.

Run ``route-16`` left two SRAM clock pins 25.4 and 25.5 ps ahead of the flops
at FF (``energy_window.bank[1]`` and ``correlator.preamble_ram``), under the
specification's 27 ps, where run ``route-17`` kept every pin at 30.0 ps or more
(53.6 to 63.7 ps at SS). So release 2.1 takes the sources of run ``route-17``.
The logic goal is met three times over in these runs, each time within
0.07 mW, which is a weak point: the three attempts that changed the logic
power (scan flop sizing, power recovery, SLVT scan flops barred) moved it
between 10.43 and 10.45 mW, and layouts of equal sources repeat it exactly.
