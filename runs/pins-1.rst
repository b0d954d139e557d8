pins-1: the pins of release 1.1, rebuilt and tabled
===================================================

Run ``pins-1`` rebuilt release 1.1 from its commit ``c8cc43f`` in a clean
checkout, with ``make layout`` and then ``make eco-layout`` at the flow's 8
threads. The routed DEF of release 1.0 and the routed DEF of the 1.1 ECO both
came out byte for byte equal to those of an earlier build of the same commit,
and ``make views-lef`` at that commit wrote a LEF view equal to that build's. The pins of 1.0 and 1.1 are the same, since the ECO of 1.1
froze them (run ``eco-3``).

``scripts/pin_table.py extract`` took the 344 signal pins (name, direction,
edge, layer, place and shape) of that 1.1 DEF into
``flow/pins_release_1.1.csv``, and its 11 SRAM places into
``flow/srams_release_1.1.csv``. The two supply pins, which the power grid
draws, were left out.

.. code-block:: text

   pin_table: wrote 344 signal pins to flow/pins_release_1.1.csv (2 supply pins left out) and 11 SRAMs to flow/srams_release_1.1.csv

Sign-off's frozen check judges the pins of every later layout against a start
DEF that ``scripts/pin_table.py def`` writes from the two tables and
``flow/outline.mk``: the die, rows over the core, the SRAMs and the pins, and
nothing else. This start was chosen over a rebuild of the 1.1 database in every
sign-off, which would add the layout of release 1.0 and its ECO to each run,
and needs that commit's scripts. To show that the written start stands for the
real database, sign-off's frozen check ran once with that start against the
rebuilt 1.1 DEF (``signoff run signoff/dlsync.toml --only frozen -D
results=`` the 1.1 ECO's results), and it passed on pins, pin order, outline
and placement:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 98 s

With one pin of that DEF moved by one track (``dfe_valid`` 0.096 um south),
the same check failed:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 84 s
           fail pins: 1 changes: dfe_valid (was M4 0.0 127.776 0.084 127.8, is M4 0.0 127.68 0.084 127.704)

``scripts/lef_pins.py``, which compares the PIN sections of two LEF views,
passed on the rebuilt 1.1 LEF against the earlier build's and failed on release
2.0's LEF against 1.1's, as it should:

.. code-block:: text

   lef_pins: PASS all 346 PIN sections equal
   lef_pins: FAIL 178 of 346 pins differ

Run ``pins-2`` was ``make pin-faults`` on the first placement of run
``route-17``: the pin hook failed on a table without the row of ``dfe_valid``
and on a table with ``dfe_valid`` outside its group's span, and the check after
the pin placer failed with ``dfe_valid`` moved one track after placement, while
the table itself passed both:

.. code-block:: text

   pin_faults: good: both passed
   pin_faults: missing: the pin script failed: pins: port dfe_valid has no row in .../missing.csv
   pin_faults: outside: the pin script failed: pins: dfe_valid at west 60.000 lies outside left 100.160 to 155.410
   pin_faults: moved: the check after the pin placer failed: pins: 1 pins differ from .../pins_release_1.1.csv
   pin_faults: PASS every planted fault failed its check, and the pin table passed both
