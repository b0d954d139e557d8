route-14 and route-15: scan flops sized by the repairs, and power recovery
==========================================================================

Both runs were ``make layout`` with 8 threads on the sources of run
``route-13`` (release 2.0's RTL with the pins of release 1.1), with one change
each, aimed at the cause that run ``route-13`` found: a multiplier operand
launched by a scan flop of drive 1 that the repairs could not size.

Run ``route-14`` took ``SDF*`` out of the cells that the flow bars, keeping
only ``SDFL*``, so that the repairs may size the scan flops after the scan
swap. The swap itself still keeps each flop's drive and threshold voltage.

Run ``route-15`` added to that a recovery of spare setup slack after the
repair at global route (``repair_timing -recover_power 100`` with a setup
margin of 10 ps, in a hook after global routing). The flow's own recovery
step (``RECOVER_POWER``) stopped at once on a power report that needs one
corner named when two are loaded:

.. code-block:: text

   [ERROR STA-0103] there are several scenes: name one with -scene.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing before repair (endpoints, WNS, TNS)
     - Cells resized after the tree / at global route
     - SLVT cells
     - Logic power
     - Setup, hold (sign-off, SS/FF)
   * - route-13
     - 97, -88.4, -3,130.6 ps
     - 10,180 / 6,823
     - 10,645 (26.87%)
     - 10.75 mW
     - +32.1, +8.7 ps
   * - route-14
     - 30, -92.5, -1,216.2 ps
     - 11,978 / 13,116
     - 4,287 (10.95%)
     - 10.43 mW
     - +25.2, +9.1 ps
   * - route-15
     - as route-14
     - as route-14, then 0 by the recovery
     - 4,280 (10.94%)
     - 10.43 mW
     - not run

In run ``route-14`` the repairs sized and swapped scan flops instead of the
cones behind them: 226 flops went to drive 2 and 37 to drive 4, and 555 moved
to LVT or SLVT. The SLVT share fell to 10.95% and the logic to 10.43 mW (sign-off
with ``--only bench,placement,power,slack,goals``, all passed). The split:
sequential 4.21 mW (4.08 in run ``route-11``), combinational 3.58 (3.71),
clock tree 2.64 (2.54). The flops on faster threshold voltages took back part
of what the cones saved.

The recovery of run ``route-15`` changed no cell: it rebuilt 72 cones of logic
and kept the area (``-0.0%``), with the worst setup slack at 17.3 ps over its
margin, and the logic came to 10.428 mW against 10.427 (sign-off with
``--only bench,placement,power,goals``, all passed; its slack was not run). It
was not taken further, and the flow keeps no recovery step.
