signoff-2: every check passes but the static drop on VSS
========================================================

Run ``signoff-2`` was ``signoff run signoff/dlsync.toml -j 8 --record`` (28
minutes) on the layout that ``make FLOW_THREADS=12 layout`` built from commit
``c76101a``, which gave the power grid narrow M7 straps after ``signoff-1``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL dlsync (not signed off): 27 passed; failed: ir
   PASS  drc          3 of 3 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.2001 % (at most 3), 22.4 mV at resampler.coef_a_sram.sram (179.497, 149.472)
         (drop/VDD 2.5796 %, 18.1 mV at the same SRAM)

Every other check passed, the power grid's DRC markers of ``signoff-1``
included. The run wrote the 18 main figures to ``runs/signoff.csv``.

============================== ===================================
Figure                         Value
============================== ===================================
Setup WNS (all modes, corners) +21.3 ps
Hold WNS (all modes, corners)  +18.1 ps
Power                          78.9 mW (SRAMs 68.0 mW)
Static IR drop                 VDD 2.58%, VSS 3.20%
Placed cells, cell area        41,164, 6,614.8 um2
Utilization (routed)           59.9%
============================== ===================================

Diagnosis and fix
-----------------

The drop grew from 1.95% in ``signoff-1`` to 3.20% because the current from
the M6 straps now reaches M9 through M7 straps every 19.2 um and along M7 to the
nearest M8 strap, up to 9.6 um of thin metal, where it used to climb straight
to M9. The worst point is the coefficient SRAM in the north-east corner. M7, M8
and M9 now all run at a 9.6 um pitch (commit ``0d2c3ee``), which halves that
path and doubles the supply pins on M9. The next whole run judges it.
