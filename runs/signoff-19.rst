signoff-19: make signoff of release 2.3 from a clean checkout
=============================================================

Run ``signoff-19`` was ``make signoff`` on a clean clone of commit ``12213ab``
beside the lock, with an empty build folder and 8 threads. It rebuilt release
2.2 from the RTL to the GDS, checked its routed DEF and netlist against
``eco/release_2.2.sha256``, made the change of release 2.3 on that database,
and ran sign-off with ``signoff/dlsync_eco.toml``, the own checks on the
changed layout with the spares in use, ``make eco-paths``, ``make
gds-layers``, the steady-window power, the gate cost, the views and ``make
lef-pins``. Every step passed, and the whole run took 42.5 minutes.

.. code-block:: text

   6_final.def: OK
   6_final.v: OK
   eco_unlock: rerouted: 25 nets: ...
   eco_unlock: router: 0 violations left
   eco_unlock: instances: 112289, none added, removed, moved or resized
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS dlsync-eco: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   gds_layers: PASS only metal and via layers differ: 20/0 M2.drawing, 21/0 V1.drawing, 25/0 V2.drawing,
               30/0 M3.drawing, 35/0 V3.drawing, 40/0 M4.drawing, 45/0 V4.drawing, 50/0 M5.drawing,
               55/0 V5.drawing, 60/0 M6.drawing, 65/0 V6.drawing, 70/0 M7.drawing
   power_split: total (sign-off power_mw)              53.505 mW (estimate)
   lef_pins: PASS all 346 PIN sections equal

The routed DEF of the change equals run ``eco-4``'s byte for byte, and the
LEF equals release 2.2's (and 2.1's). For later rebuilds:

.. code-block:: text

   18efcea915f1557694893dafd573d7bda2062eb18f67a7275201b7f13fcdafd2  6_final.def
   5d13bf1c2596ddaf0dfbcca5111d7c17e2eab583e592c98b0bed15cd806a6fb8  6_final.v
   49632cfffc8f8a241a952456ea1165c175e6f9ad702ddb9c0cca39c1b2fbcec6  6_final.gds
   2a37dfc920a1ad2795951c2488d5eb3a468eb4fa25cc7663973ca495f084dc34  views/dlsync.lef

Slack on the changed paths (``make eco-paths``, sign-off's parasitics, 5%
OCV, setup at SS and hold at FF):

.. code-block:: text

   eco_paths: func   to locked_prev         setup    644.2 ps  hold     57.9 ps
   eco_paths: func   from locked_prev       setup    716.7 ps  hold     20.4 ps
   eco_paths: func   to unlock_flag         setup    362.5 ps  hold     46.8 ps
   eco_paths: func   from unlock_flag       setup    618.2 ps  hold     31.7 ps
   eco_paths: func   to cross_rdata[11]     setup    163.4 ps  hold     61.3 ps
   eco_paths: func   to cross_rdata[2]      setup    179.8 ps  hold     51.6 ps
   eco_paths: func   from locked            setup    239.2 ps  hold     27.4 ps
   eco_paths: func   from tim_strobe        setup    237.9 ps  hold     44.2 ps
   eco_paths: shift  from locked_prev       setup   9775.5 ps  hold     20.4 ps
   eco_paths: shift  to unlock_flag         setup   9848.9 ps  hold     20.4 ps

Sign-off's functional timing clocks the two flops of ``spare_02`` and gives
the other 32 spare flops as tied, at SS, TT and FF. Its shift timing clocks
all 34.

The timing models differ from release 2.2's mainly at ``tim_strobe``, whose
flop's inverted output now also runs 34 um to ``spare_02``. Its
clock-to-output arc is 19.9 to 25.7 ps later at SS, 13.4 to 16.1 ps at TT and
about 10 ps at FF (one entry of the FF table 73.9 ps). The arc of
``tim_lock`` is up to 4.0 ps later, and every other arc of the functional
models moves by 2.7 ps or less. Sign-off's port budgets passed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - signoff-17 (release 2.2)
     - signoff-19 (release 2.3)
   * - setup at SS, func and shift (ps)
     - +33.6, +4,392.7
     - +33.6, +4,392.8
   * - hold at SS, TT and FF (ps)
     - +31.4, +15.5, +8.2
     - +31.4, +15.5, +8.2
   * - power at the workload, logic (mW)
     - 47.38, 10.233
     - 47.38, 10.238
   * - power over the steady window (mW)
     - 53.50
     - 53.51
   * - gate cost against saving, workload (uW)
     - 2.2 against 3.8
     - 2.2 against 3.8
   * - static IR drop, worst rail
     - 0.51%
     - 0.51%
   * - hold buffers
     - 770, 0.92%
     - 770, 0.92%
   * - skew, insertion (``clk_core`` at SS, ps)
     - 64.0, 323.0
     - 64.0, 323.0
   * - ``clk_core`` to ``clk_half`` at SS, TT, FF (ps)
     - 2.9, 0.0, 0.1
     - 2.9, 0.0, 0.1
