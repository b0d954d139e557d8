route-3: slack, clocks, electrical and routing pass
===================================================

Run ``route-3`` took the netlist of commit ``5974df2`` through the flow of
commit ``2f5ed2a`` (``make FLOW_THREADS=8 layout``, about 2.5 minutes from the
floorplan) and ran ``signoff run signoff/dlsync.toml --only
slack,clocks,electrical,routing``. All four checks passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing       6 of 6 items passed
   PASS  clocks       28 of 28 items passed

==================== ============================ =========================
Mode                 Setup WNS SS / TT / FF       Hold WNS SS / TT / FF
==================== ============================ =========================
func                 +32.8 / +275.5 / +367.6      +46.3 / +28.6 / +17.9
shift                +4507.7 / +4621.6 / +4682.5  +43.3 / +28.5 / +17.9
==================== ============================ =========================

Every TNS is 0. The design has 41,004 cells (6,597 um2 without fill and taps),
56.06% utilization when placed and 59.8% when routed, 378,689 um of wire and
426,704 vias, no overflow and no router violation. Hold buffers: 3,084 at the
clock tree, 505 at global route and 207 in the shift-mode ECO, which took the
shift hold from -35.2 to +18.5 ps. ``scan_en`` has a tree of 422 buffers with at
most 55 loads a net.

The clock report of the flow, on extracted wires at SS: ``clk_core`` insertion
295 ps mean and 303 ps at most, skew 75.5 ps with the SRAM clock pins (49.1 ps
at FF), ``clk_half`` 8.8 ps after ``clk_core`` (10.6 ps at FF), SRAM advance 46 to
68 ps at SS and 27.2 to 39.3 ps at FF. The SRAMs are aimed at about 61 ps at SS
rather than 45, because the tree is only 0.45 to 0.5 times as fast at FF and
45 ps would leave about 23 ps there, below the 27 ps floor. The skew then has
only 4.5 ps of margin to the 80 ps limit.

Not run on this layout: drc, lvs, ir, power, antenna, placement and the
equivalence of the routed netlist. The whole sign-off run follows in
``signoff-1``.
