gates-1: what the energy banks' write-data gates cost
=====================================================

Run ``gates-1`` measured the write-data gates of the four energy banks in
release 2.1's layout, rebuilt by run ``signoff-14`` (commit ``313940c``).
``scripts/gate_cost.py`` read sign-off's power by instance and activity of
that run over the workload and over the steady window (``make gate-cost``).
It finds the gates from the netlist's structure: each ``wd_in`` bit of an
energy bank must be driven by a two-input gate whose data input leads back
through buffers to a write-data register shared by the four banks, and
whose other input comes from the bank's enable.

.. code-block:: text

   gate_cost: gates               512: 1 NOR2x1_ASAP7_75t_L, 511 NOR2x1_ASAP7_75t_R
   gate_cost: enable drivers        5: 1 OR2x2_ASAP7_75t_L, 2 OR2x2_ASAP7_75t_R, 1 OR2x2_ASAP7_75t_SL, 1 OR2x6_ASAP7_75t_L
   gate_cost: data pins, gated (this run)        10580 transitions   4.290 uW
   gate_cost: data pins, ungated (same run)      20008 transitions   8.113 uW (4 banks following the shared registers)
   gate_cost: saving at the data pins             3.823 uW
   gate_cost: cost with the gates' output switching      1.862 uW

Sign-off's power report charges nothing on an SRAM's bus pins, so the
script prices each ``wd_in`` transition at the Liberty's 0.013 pJ. The
ungated figure counts the four banks following the shared registers in the
same run, and gives the 20,008 transitions of release 2.0. The cost counts
the gates, the enable drivers (the layout added a copy of bank 2's), every
buffer whose loads are only gates or such buffers, and the gate-side pin
capacitance on the shared nets.

============================================ ============ ==============
Figure (uW, estimates)                       Workload     Steady window
============================================ ============ ==============
gates: leakage and internal                  0.1          0.1
gates: switching of their outputs            0.6          1.2
enable drivers                               0.1          0.1
enable-side buffers (29)                     0.4          0.7
data-side buffers (132)                      0.7          1.4
extra load on the shared nets                0.1          0.1
cost                                         1.9          3.7
saving at the data pins                      3.8          7.7
============================================ ============ ==============

The gates pay over both intervals, by 1.9 and 4.0 uW, so they stay. The
earlier estimate of 6 and 12 uW (review row R5) counted only the changes at
idle banks. In release 2.1 the written bank's pins also go from 0 to the
data and back on each write, 10,580 transitions against 5,002, and the
saving is the smaller figure above.

Not checked
-----------

The activity comes from a run without cell delays, so glitches are not
counted. The cost is an upper bound: release 2.0's 128 inverters that the
gates replaced, and the buffers that its shared nets needed, are not
credited, and the wire capacitance of the shared nets is left out. The
script was seen failing on a folder without the instance report, a broken
line in it, a wrong enable count and a netlist without the gates.
