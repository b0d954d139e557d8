signoff-31: make signoff of release 3.2's first cut, failed at the gate cost
===========================================================================

Run ``signoff-31`` was ``make signoff`` from a clean clone of commit
``97586f6`` beside the lock, with an empty build folder and an empty HOME. It
took 66.1 minutes, part of them beside another run. The layout was run
``route-30``'s byte for byte (routed DEF sha256 ``548a838b...``, netlist
``06f51ed7...``).

.. code-block:: text

   SIGNOFF PASS dlsync: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dlsync-1062: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed
   gate_cost: FAIL energy_window.bank[3].ram.sram.wd_in[35] is driven by hold7853 (BUFx2_ASAP7_75t_R), not by a two-input gate
   lef_pins: PASS all 346 PIN sections equal
   signoff: FAIL gate-cost-1125 gate-cost-1062, so release 3.1 is not signed off (see above and signoff/pending)

Both grades, the own checks, both steady windows (54.55 and 53.87 mW), the
views and the LEF pins passed. The release name in the last line is that
commit's Makefile, which still named release 3.1.

Cause and fix
-------------

``scripts/gate_cost.py`` finds the energy banks' write-data gates as the
two-input cells that drive the banks' ``wd_in`` pins. The hold repair after
the tree put two buffers, ``hold7853`` and one other, between gates and
``wd_in`` pins of bank 3, which no earlier layout had done, so the script
stopped before it measured anything. It now walks back from each pin through
non-inverting buffers that each drive only the next cell, lists them as
buffers at the pins and counts their power as cost (commit ``671ce29``). An
inverter there, or a buffer with a second load, still fails it, as two
altered copies of the netlist showed:

.. code-block:: text

   gate_cost: FAIL energy_window.bank[3].ram.sram.wd_in[35] is driven by hold7853 (INVx1_ASAP7_75t_R), not by a two-input gate
   gate_cost: FAIL buffer hold7853 before energy_window.bank[3].ram.sram.wd_in[35] drives 2 pins, not one

On this run's sign-off folders the mended script gives, at 1,125 MHz, a cost
of 2.4 uW (3.0 uW with the outputs switching) against 3.8 uW saved over the
workload, and 3.9 (5.1) uW against 7.7 uW over the steady window. Run
``signoff-33``, ``make signoff`` of the mended commit, was cut off when its
machine was shut down, and run ``signoff-34`` repeated it on commit
``aadd053``, which has the same script.

A second clean run, ``signoff-32``, had started from commit ``0fc3723``, which
named release 3.2 in the Makefile but had the same script. It was stopped in
its 1,062.5 MHz sign-off once this failure was seen, after ``SIGNOFF PASS
dlsync: 31 passed`` at 1,125 MHz.
