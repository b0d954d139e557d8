hold-1: the scan hold buffers and the IR hotspot of signoff-3's layout
======================================================================

Run ``hold-1`` rebuilt the layout of commit ``f8b5ca2`` (``make layout``, 8
threads), which gave the same routed picture as run ``signoff-3``, and timed it
with sign-off's slack and IR checks (``signoff run signoff/dlsync.toml --only
slack,ir``). The routed database was then timed again in the router's own
session, with scan_en free as the flow's repair sees it, once with the flow's
placement estimate of the wires and once with sign-off's extracted SS and FF
parasitics.

Findings
--------

Sign-off's worst hold paths in shift mode at FF all end on scan inputs or
flip-flop inputs near +18.7 ps, just under the flow's 20 ps repair margin. The
worst one without a hold buffer runs between two leaves of the ``clk_core`` tree:

.. code-block:: text

   Startpoint: control.sum_held[23]$_DFFE_PP_   (leaf clkbuf_leaf_16, clock at 140.2 ps)
   Endpoint:   control.peak.energy_sum[23]$_DFFE_PP_/SI (leaf clkbuf_leaf_25, clock at 162.0 ps)
      40.8  clock-to-QN (SDFHx1, FF)
      10.0  clock uncertainty
     -14.6  clock reconvergence pessimism
       5.4  library hold time
      18.7  slack (MET)

With the hold buffers taken out, the Q-to-SI hold at FF of the 8,566 scan
inputs was:

================================= ====== ====== ====== ======= ======= =======
Launch and capture                Ends   < 0 ps < 5 ps < 8 ps  < 10 ps < 20 ps
================================= ====== ====== ====== ======= ======= =======
same clock leaf net               4,509  0      0      0       0       455
other leaf, or a scan input port  4,057  0      64     225     511     2,334
================================= ====== ====== ====== ======= ======= =======

So no scan input misses hold without a buffer once the clock uncertainty is
paid, and the 20 ps margin alone asked for a buffer on about 2,800 of them.
Nearly half of the steps along the chains changed leaf, because the chains are
stitched after the first global placement, before the tree exists.

The flow's placement estimate of those paths was within 3 ps of the extracted
figure for 95% of the scan inputs (median 0.45 ps optimistic, worst 34 ps on a
few long nets), and the extracted figure in the router's session equalled
sign-off's worst hold at FF (+18.3 ps).

IR drop
-------

Sign-off's per-node figures (``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``
of the IR check) put the two coefficient SRAMs far above everything else:

======================================= ============ ==========
Node                                    Drop on VDD  Share
======================================= ============ ==========
``resampler.coef_b_sram.sram``          12.44 mV     1.78%
``resampler.coef_a_sram.sram``          12.20 mV     1.74%
worst standard cell (a clock buffer)    3.63 mV      0.52%
worst 256x128 SRAM                      2.61 mV      0.37%
======================================= ============ ==========

The check gives each coefficient SRAM 3.49 mW, its Liberty power at the
workload plus the specification's 0.5 mW, so 5.0 mA flows into it, and it
attaches that current at the middle of each M4 supply rail. A 64x21 is 5.51 um
wide and the core's M5 straps repeat every 5.4 um, so exactly one strap of each
net crosses the macro, 1.36 um from the middle of the rails. All 5.0 mA went
through 14 single-cut V4 vias of 11.8 ohm and 1.36 um of 96 nm M4 rail
(6.9 ohm) on each rail, then up one M5 strap. The 256x128 SRAMs draw twice as
much but are crossed by three straps of each net.

Fix
---

The next layout takes all three changes together (runs ``route-4``, which
failed on a fault of the new script, and ``route-5``):

- The repair margin for hold is 8 ps, the estimate's error (3 ps) plus 5 ps
  that flat timing at the chip usually takes from a block's hold. The routed
  ECO times extracted wires, so its margin is 5 ps.
- After the clock tree, each segment of a chain between lockup latches is put
  in a new order, flops of one leaf net together and the leaves in a serpentine
  over the segment (``flow/scan_reorder.tcl``). Chains, their lengths, the
  lockup latches and the rule that no segment starts on a synchronizer's first
  stage stay as they were.
- The coefficient SRAMs get their own M5 straps at a fifth of the core pitch
  (1.08 um), so each M4 rail meets five vias of each net and no point of a rail
  is more than 0.6 um from one. On the floorplan this gave 70 V4 vias on VDD
  and 75 on VSS over each coefficient SRAM, against 14 and 15 before.

Not checked in this run: the TT corner, which the slack check times but which
was not compared with the flow's estimate.
