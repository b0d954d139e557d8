route-2: the new netlist routes clean; scan_en slew fails
=========================================================

Run ``route-2`` took the re-pipelined netlist of ``synth-2`` (RTL of commit
``5974df2``) to GDS with the fixes of ``route-1``.

.. code-block:: text

   global route overflow          0
   router violations              0
   PASS  slack        36 of 36 items passed
   PASS  clocks       28 of 28 items passed
   PASS  routing       6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
         20 pins of the scan_en buffer tree, slew up to 0.390 ns

Diagnosis and fix
-----------------

The functional constraints hold ``scan_en`` at 0 by case analysis, so its
buffer tree was a constant net that no repair sized. The flow now frees
``scan_en`` after the clock tree, so that repair sizes the tree for slew, and
the constraints of sign-off still hold it in each mode.
