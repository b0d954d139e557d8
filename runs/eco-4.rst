eco-4: the metal-only change of release 2.3
===========================================

Run ``eco-4`` made the change of release 2.3 (``flow/eco_unlock.tcl``) on a
clean rebuild of release 2.2's routed database, whose routed DEF and netlist
have the checksums in ``eco/release_2.2.sha256`` (the build of run
``signoff-17``). Sign-off of the result ran in three parts while the script
was corrected: ``--only logic,timing,layout,decks`` twice and ``--only
frozen`` once. The bench cases of release 2.3 were not yet in the copy, so
the bench, gate simulation, coverage and mutants were left to run
``signoff-18``.

Logic on the spares
-------------------

The synthesized netlist of release 2.2 was read for the nets that carry each
term, and the script finds every one of them from the register that drives it,
so it stops if the database is not the one it was written for. Every register is
a scan flop with ``QN`` only.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Function
     - Built as
     - Spares
   * - ``locked_prev``
     - D on the inverter of ``locked`` that serves only ``locked``'s next state (``net409``)
     - ``spare_02_flop_0``
   * - strobe with ``locked`` low
     - NOR2 of ``tim_strobe``'s ``QN`` and ``locked``
     - ``spare_02_nor2_0``
   * - ``locked_prev`` and the flag
     - inverters of the two flops' ``QN``
     - ``spare_02_inv_0``, ``spare_02_inv_1``
   * - ``access_wdata[11]``
     - inverter of its ``QN``
     - ``spare_02_inv_2``
   * - no clear
     - NAND2 of the STATUS write strobe and ``wdata[11]``
     - ``spare_02_nand2_0``
   * - next state before the reset
     - AOI22 of ``locked_prev`` with the strobe term, and of the flag with no clear
     - ``spare_02_aoi22_0``
   * - flag's D
     - NOR2 of the core reset and the AOI22
     - ``spare_02_nor2_1``, ``spare_02_flop_1``
   * - gate enable
     - inverter on the cluster's tie-low net
     - ``spare_02_inv_3``, ``spare_02_gate``
   * - ``STATUS[11]`` read data
     - INV of AOI22(old D of ``cross_rdata[11]``, 1, STATUS read select, flag)
     - ``spare_01_aoi22_0``, ``spare_01_inv_0``
   * - ``ID`` bits 0 and 1
     - E inputs of their AND5 cells moved from the address-0 term to a one
     - ``spare_01_inv_1`` (the one)
   * - ``ID`` bit 2
     - NAND2 of bit 2's inverted term and the inverted address-0 term, in place of the inverter ``_41542_``, whose output is left open
     - ``spare_01_nand2_0``

Fifteen spares are in use (``eco/spares_in_use.txt``). The routed spare
report with that list passed (``spare_report: PASS 408 spares in 17
clusters``).

Two faults on the way
---------------------

The first cut took its ones from the clusters' TIEHI cells. Sign-off's frozen
check then gave ``cells_added`` 2, although its own instance rows of the start
and the result were equal (112,289 each) and ``base_layers`` passed with 0
changes. The two TIEHI cells have no connection in release 2.2, and the check
counts such a cell as added once it is connected. The ones now come from a
spare inverter on each cluster's tie-low net, and the figure reads 0. The
first equivalence hold named the clusters 01 to 17, but the layout names them
00 to 16, so ``equiv`` and ``rtl`` stopped on a hold that matched no pin.

Routing
-------

Twenty-five nets gained or lost a pin, and only those were routed again. The
other 44,850 routed nets were held as fixed wiring while the router worked.
The detailed route ended with no violation, and the script found every
instance of release 2.2 with its master, place and orientation unchanged.
The whole stage took 11 s. The change's report of run ``signoff-19``, which
repeated the change byte for byte and also gives each net's wire in release
2.2, lists every rerouted net (whole nets):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net
     - Wire now (um)
     - In release 2.2 (um)
   * - ``_00311_``
     - 26.61
     - 25.99
   * - ``_08805_``
     - 34.13
     - 27.51
   * - ``_12500_``
     - 5.82
     - 1.74
   * - ``_12510_``
     - 25.65
     - 26.79
   * - ``_12540_``
     - 9.56
     - 5.88
   * - ``_12541_``
     - 11.16
     - 7.20
   * - ``_12597_``
     - 13.42
     - 1.07
   * - ``_38376_``
     - 38.67
     - 9.40
   * - ``net4055``
     - 127.43
     - 92.61
   * - ``net409``
     - 41.93
     - 0.16
   * - ``scan_net_9_516``
     - 1.56
     - 0.56
   * - ``scan_net_9_517``
     - 5.51
     - 5.09
   * - ``spare_01_high``
     - 7.35
     - new
   * - ``spare_01_low``
     - 7.18
     - 8.21
   * - ``spare_02_high``
     - 0.56
     - new
   * - ``spare_02_low``
     - 5.20
     - 8.14
   * - ``unlock_clear_n``
     - 0.45
     - new
   * - ``unlock_flag``
     - 38.41
     - new
   * - ``unlock_locked_prev``
     - 2.03
     - new
   * - ``unlock_next``
     - 0.34
     - new
   * - ``unlock_next_n``
     - 0.86
     - new
   * - ``unlock_rdata``
     - 13.07
     - new
   * - ``unlock_rdata_n``
     - 1.73
     - new
   * - ``unlock_strobe_unlocked``
     - 0.86
     - new
   * - ``unlock_wdata``
     - 2.89
     - new

``make gds-layers`` against release 2.2's GDS: only metal and via layers
differ, M2 to M7 and V1 to V6. M1, V0 and every base layer are unchanged.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - ``frozen``
     - base_layers, pins, pin_order, outline: 0 changes; 0 cells added, removed, resized, moved; 25 nets rerouted
   * - ``equiv``
     - 6 of 6, the 16 unused gates held open
   * - ``rtl``
     - 6 of 6, a full proof
   * - ``crossings``
     - 9 of 9
   * - ``slack``
     - 36 of 36; setup +33.6 ps (func, SS), hold +31.4, +15.5, +8.2 ps at SS, TT and FF (both modes)
   * - ``lvs``, ``routing``
     - passed

Register rows of the functional timing give ``spare_02_flop_0`` and
``spare_02_flop_1`` as clocked at SS, TT and FF, and the other 32 spare flops
as tied (run ``spares-3`` has the columns):

.. code-block:: text

   timing/func/SS/sta.tsv
   register  spare_02_flop_0/CLK  0  0  1  0  0.024532  0.018264
   register  spare_02_flop_1/CLK  0  0  1  0  0.024531  0.018264
   register  spare_01_flop_0/CLK  0  1  0  0  0.025515  0.018970

In shift mode all 34 are clocked. The own checks on the changed layout
passed: SRAM clocks and the 139 gates' test enables, hold buffers 0.92%,
clock report, SLVT 7.10% of 40,391 design cells, scan shift through 16
chains, the four-state run with its ``STATUS`` read, and the spare report.
