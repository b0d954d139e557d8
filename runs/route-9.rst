route-9: a lockup latch far from its clock leaf
===============================================

The project's clock report on the layout of run ``route-7``, with sign-off's
parasitics, failed the skew limit of ``clk_core`` at SS, while sign-off's own
clock checks passed:

.. code-block:: text

   clock_report: corner SS clock clk_core 7928 sinks (11 SRAMs), latency 216.6 to 302.5 ps, mean 276.2, skew 85.9
   clock_report:   earliest energy_window.bank[0].ram.sram/clk, latest scan_lockup_13_1/CLK
   clock_report:   registers alone: latency 262.4 to 302.5 ps, skew 40.2

The latest sink was a lockup latch. After the tree, the scan reorder hangs each
lockup latch on the clock leaf of the new last flop of its chain segment, but
left the latch where the stitch had placed it. ``scan_lockup_13_1`` stood at
(159.1, 107.5) um, on a leaf of the resampler's history, whose 208 flops sit
at x 185 to 191 um and y 2 to 10 um, so its clock came over more than 100 um of
wire, 26 ps after the mean flop. In run ``route-8`` the same latch's clock slew
was 60.1 ps at TT against a limit of 60 ps.

The reorder now also moves the latch beside that flop (commit ``322110c``), and
the legalization after the tree finds it a site. Run ``route-9`` took the
placement of ``route-7`` through the tree again:

============================================ ========== ==========
Figure (SS unless stated)                    route-7    route-9
============================================ ========== ==========
``clk_core`` skew with SRAM pins             85.9 ps    73.9 ps
``clk_core`` registers alone                 40.2 ps    29.9 ps
latest ``clk_core`` sink                     302.5 ps   287.9 ps
setup, func                                  +28.1 ps   +21.7 ps
hold at FF                                   +9.4 ps    +11.4 ps
logic power (estimate)                       10.73 mW   10.71 mW
overflow after global route                  0          0
============================================ ========== ==========

Sign-off's timing and layout checks passed with the goals, except the open
logic power goal. This is the layout of release 2.0.
