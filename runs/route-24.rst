route-24: hold repaired in rounds at global route and in the routed ECO
=======================================================================

Run ``route-24`` is ``make layout`` at 8 threads with the sources of commit
``424d2c2``: one call of hold repair after the tree, rounds at global route
and in the routed ECO, and the layout stages rerun on a change of their
inputs' content. Run ``signoff-20`` signed it off at the fast grade.

.. code-block:: text

   repair_rounds: worst hold 5.63 ps after 2 rounds, 2 endpoints under 8 ps, 14 hold buffers added
   repair_rounds: worst hold 7.86 ps after 2 rounds, 0 endpoints under 5 ps, 36 hold buffers added
   eco: func    before   setup WNS    17.3 ps TNS       0.0 ps, hold WNS     7.9 ps TNS       0.0 ps
   eco: shift   before   setup WNS  4365.6 ps TNS       0.0 ps, hold WNS    -7.3 ps TNS     -20.7 ps

The final layout holds 381 hold buffers, against 569 in run ``route-23`` and
770 in release 2.2. The flow's final report gave setup +21.0 ps at SS and hold
+7.9 ps at FF in the functional mode.

Sign-off's drop analysis put the worst node at (182.7, 44.0) um, a
``clk_core`` leaf buffer (``clkbuf_leaf_9_clk_core``), 0.53% on VSS. The
SRAM clock feeds, where release 2.2 had its worst node, stood up to five
within 5 um of one feed, and two of them 0.86 um apart, so run ``route-25``
kept them 5 um apart.
