route-19: release 3.0's first layout at 888.9 ps
================================================

Run ``route-19`` is ``make cts``, ``make place-report`` and ``make layout`` at
8 threads with the sources of commit ``c66c5a1`` (release 3.0's RTL and the
constraints at 888.889 ps) and release 2.2's layout steps and 17 spare
clusters. Its global route stage already ran a first draft of the hold repair
in rounds (committed later in ``ea7a32f``). It is the first reading of the
fast grade, before any change made for it.

Placed timing
-------------

At placement the only repair behind the figures is the placer's own sizing
for slew and load. The floorplan's setup repair found no violation and changed
nothing.

.. code-block:: text

   Placed setup timing, corner slow, clocks ideal, wires estimated from placement
   clock        WNS (ps)     TNS (ps)  failing
   clk_core         20.1          0.0        0
   clk_dfe        -166.6       -166.6        1
   clk_half        109.5          0.0        0
   clk_reg         685.3          0.0        0

The two failing figures are the scan lockup latches' bounds in the functional
mode (``set_max_delay`` of one core period through each latch's output), with
ideal clocks before the tree re-clocks the latches. They pass at sign-off.

After the tree, before repair
-----------------------------

.. code-block:: text

   unrepaired: 12 setup endpoints under 0.0 ps

============================================== ========= ======== ======== =======
Group                                          Endpoints Worst ps Total ps To SLVT
============================================== ========= ======== ======== =======
register to register, correlator               4         -34.7    -63.8    5
register to register, resampler                7         -10.9    -40.9    22
register to register, control                  1         -16.8    -16.8    11
============================================== ========= ======== ======== =======

No path into an SRAM pin failed. The plan had scaled release 2.2's groups
before repair by 52.3 ps and expected about -84 ps into SRAM pins, -69 ps on
the history paths and -141 ps on the ``thresh`` paths. None of these groups
fails here. Release 2.2's SRAM group was energy bank 1's write data from its
``we`` register through the write-data gates (-31.4 ps at 941.2 ps); at the
end of this run the same path has +139.8 ps. What made the difference, the
synthesis at the shorter period or the placement, was not traced.

Result
------

.. code-block:: text

   Final timing in the functional mode, extracted wires, in ps
   slow         17.3          0.0       20.1          0.0
   fast        293.7          0.0        2.8          0.0
   SRAM input pins: worst setup slack 139.8 ps at energy_window.bank[1].ram.sram/wd_in[5]

The grade closes with release 2.2's steps. The SRAM places, the channel
registers' places and the advance of release 2.2 therefore stay (review item
DR-29), and the layout work of release 3.0 went to the review items of
release 2.2. The run was not signed off. Cells 39,955, 13.06% of them on SLVT.
