route-1: first routed GDS, with overflow and a shift hold miss
==============================================================

Run ``route-1`` took the netlist of ``place-1`` (RTL of commit ``28cd679``)
through the clock tree, global and detailed routing, fill and the GDS merge,
with a placement density of 0.66. The flow was the one of commit ``2f5ed2a``
without the fixes below. Sign-off ran ``--only slack,clocks,electrical,routing``
on it.

What failed
-----------

.. code-block:: text

   global route overflow          19 to 29 gcell edges
   router violations              1 (M4 spacing between the two middle 256x128 SRAMs, 0.052 um apart)
   FAIL  slack        33 of 36 items passed
         hold/shift/SS  -23.7 ps, 6 to 9 endpoints, scan_in -> first SI of a chain
   FAIL  electrical   11 of 13 items passed
         3 pins with a slew of 0.325 ns

Diagnosis and fix
-----------------

The macro placement left the two middle SRAMs of the south row 52 nm apart,
too close for the M4 pins and obstructions, and a density of 0.66 crowded the
logic band above the SRAMs. The two middle SRAMs now stand 1.13 um apart, the
placement density is 0.60 and global routing counts on 80% of each layer's
tracks. The functional constraints hold ``scan_en`` at 0 and waive hold on
``scan_in``, so the flow never repaired the shift-mode hold of the chain
inputs; the ECO stage now repairs each mode in its own constraints.

The clocks check of this run did not finish, because the results folder was
overwritten while it ran. Snapshots are now taken before sign-off reads them.
