signoff-18: whole sign-off of release 2.3's layout, recorded
============================================================

Run ``signoff-18`` was ``signoff run signoff/dlsync_eco.toml --record -j 8`` on
the layout of run ``eco-4``, from a checkout beside the lock at commit
``df0f239`` with the patched sources of commit ``fcaa74a`` (the bench cases of
release 2.3 and the constraints with the unused gates as one list), so that
the lock was compared. It wrote the figures of ``dlsync-eco`` to
``runs/signoff.csv``. It took 18.5 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0, spare_00_gate/ENA = 1, spare_01_gate/ENA = 1,
               spare_03_gate/ENA = 1, ... spare_16_gate/ENA = 1
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check against release 2.2's routed DEF gave 0 changes in base
layers, pins, pin order and outline, with 0 cells added, removed, resized or
moved and 25 nets rerouted. ``rtl`` is a full proof, as in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - signoff-17 (release 2.2)
     - signoff-18 (release 2.3)
   * - setup at SS, func and shift (ps)
     - +33.6, +4,392.7
     - +33.6, +4,392.8
   * - hold at SS, TT and FF, both modes (ps)
     - +31.4, +15.5, +8.2
     - +31.4, +15.5, +8.2
   * - power at the workload (mW)
     - 47.38
     - 47.38
   * - logic power (mW)
     - 10.233
     - 10.238
   * - static IR drop, worst rail
     - 0.51%
     - 0.51%
   * - lines and branches covered
     - 98.66%, 97.32%
     - 98.67%, 97.32%
   * - mutants, all and control
     - 93%, 85%
     - 93%, 85%

The logic power rose by 4.6 uW. By sign-off's power by instance, ``spare_02``'s
gate and flops draw 4.24 uW, against 0.36 uW in release 2.2, because the gate
now passes every ``clk_core`` edge to its two flops. The five surviving
mutants are release 2.2's, and none lies in the new logic (run ``bench-23``).
