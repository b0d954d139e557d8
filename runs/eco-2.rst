eco-2: scan_mode buffers, patched constraints, and untouched nets held
======================================================================

Run ``eco-2`` was ``make eco-layout`` with the three fixes of run ``eco-1``
(commit ``ee539aa``): a buffer of ``scan_mode`` at the pin and one halfway to
each of three groups of far gates, functional constraints without the bounds on
``scan_out`` in the patched copy, and no ``except`` list. The ECO added 29
cells, displaced 32 filler cells and rerouted the 62 nets that gained or lost a
pin. ``signoff run signoff/dlsync_eco.toml -j 8`` passed every check that it
reached before it was stopped for the fix below:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  bench        15 of 15 items passed

The targets of this run allowed 66 rerouted nets, the 62 that the ECO touched
and the 4 neighbours of run ``eco-1``. A comparison of the NETS sections of the
1.0 and the 1.1 DEF showed 65 changed nets: the 62 touched ones and
``_10782_``, ``_10770_`` and ``_06305_``, which keep their pins but got new M2
and M3 segments next to the new ``ID`` cells. The router moves neighbouring
wires while it repairs, whatever their wire type. The ECO now turns every other
routed net into fixed special wiring before the detailed route (41,791 nets),
detaches their wires, and attaches them again afterwards. With that, the same
comparison found 33 changed nets among those of release 1.0, every one of them
in the ECO's list (the other 29 of the 62 are new), and the router again left
no violation. The target is now the ECO's own count of 62 nets.

The own checks on this layout passed the hold report (325 buffers, 0.41%, as
in 1.0) and the clock report (``clk_core`` skew 70.1 ps at SS, as in 1.0).
