route-10: the pins of release 1.1, not closed
=============================================

The pin placer keeps every pin on its edge, layer and group, but chooses the
positions from the placement, so release 2.0's pins stand elsewhere than release
1.1's along their edges: for one, ``dfe_valid``, ``dfe_slot`` and ``dfe_data``
moved from 127.8 to 140.2 um to 100.2 to 112.6 um up the west edge (integration
notes, Outline and pins).

Run ``route-10`` tried to keep the pins of release 1.1. A script wrote each
signal pin of the 1.1 DEF as a ``place_pin`` command, and the pin hook placed
all 344 pins so before the pin placer, which then placed none. Global routing
of that placement had no overflow at first, but after the repairs at global
route four gcell edges stood one track over, beside the pin edge of delay bank
2 (x 177 to 180 um, y 9 to 15 um):

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

A full global route of the repaired netlist in a hook after global routing left
three, with 30 and with 100 passes against congestion:

.. code-block:: text

   Total          4047672        733694           18.13%             1 /  0 /  3

The attempt was stopped there, so release 2.0 keeps the pin positions of run
``route-9``, and the pins that moved are listed as open. The script and the
hook are not part of the repository.
