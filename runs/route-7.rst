route-7: M6 capacity over the SRAMs, and the layout of release 2.0
==================================================================

Run ``route-7`` took commit ``22715ce`` (the RTL of release 2.0) through the
flow with 8 threads. Global routing with a fifth of every layer held back left
23 gcell edges one track over, all on M6 over the two-SRAM blocks of the delay
buffer (x 146 to 180 um) near their pin edges. The nets there are the
delay banks' read data, which reach the history's multiplexers in both
channels, and the rebuffered nets that cross the block on their way north.

.. code-block:: text

   M6              613464        153289           24.99%             1 /  0 / 36
   overflow: [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.

Over the SRAMs, M6 is the only horizontal layer and no cell pin lies below
it, so the fifth that the adjustment holds back for pin access is not needed
there. With a tenth held back on M6 (commit ``174d5cf``) global routing left
no overflow, and the detailed route closed with no violation in 8 passes. A
region adjustment over the macros was tried first and made it worse (247
edges), because it lowers the capacity there further.

.. code-block:: text

   Total          4047775        738390           18.24%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off's timing and layout checks with the goals (``--only
timing,layout,goals``) passed every check but one goal:

============================================ ================== ==================
Figure                                       release 1.1        route-7
============================================ ================== ==================
setup at SS, func                            +28.7 ps           +28.1 ps
hold at FF                                   +8.1 ps            +9.4 ps
cell area                                    6,336.5 um2        6,722.4 um2
placed cells                                 37,384             39,869
wire length                                  380.0 mm           420.5 mm
power at the workload (estimate)             78.54 mW           47.88 mW
SRAM clock pins (estimate)                   31.44 mW           0.68 mW
logic (estimate)                             10.50 mW           10.73 mW
of it clock tree                             2.34 mW            2.47 mW
power over the steady window (estimate)      84.00 mW           54.26 mW
============================================ ================== ==================

.. code-block:: text

   fail logic_power_mw: 10.733 (at most 10.5)

The steady-window figure is 35.4% below release 1.1's (run ``steady-1``), so
its goal of 58.8 mW passes. The logic misses its goal by 0.23 mW. Per cell
type, most of the rise is in the clock tree's leaf buffers (287 ``BUFx8``
against 106, +0.18 mW) and in new multiplexers and repair buffers (+0.21 mW),
while the registers take 0.11 mW less. The tree builder sized the large
register clock gates at ``ICGx3`` to ``ICGx5``, each driving a single
``BUFx12``, where release 1.1 had ``ICGx8DC`` driving 6 to 13 buffers, so most
flip-flops sit two levels deeper (depth 8 against 6). Run ``route-8`` tried to
restore the gates' size.
