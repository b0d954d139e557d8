eco-3: whole sign-off of the release 1.1 ECO, recorded
======================================================

Run ``eco-3`` was ``make eco-layout`` at commit ``d4987b3`` on the routed 1.0
database of run ``signoff-6``, then ``signoff run signoff/dlsync_eco.toml -j 8
--record``, the project's own checks on the same layout and parasitics (``make
eco-own-checks``) and the slack of the touched paths (``make eco-paths``). The
ECO, its final stage and the GDS took about six minutes on eight threads.

.. code-block:: text

   eco_release: added: 29 cells
   eco_release: displaced: 32 filler cells
   eco_release: rerouted: 62 nets
   eco_release: held: 41791 routed nets as fixed wiring
   eco_release: router: 0 violations left
   eco_release: refilled: 53 filler cells

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   FAIL  faults       0 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: cells_added=29 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=62
   SIGNOFF FAIL dlsync-eco (not signed off): 29 passed; failed: faults

Every other check passed. The faults check failed on its own entries, not on
the design: the bench's runs carry the case folder in this configuration, so
their items are named ``run/test=workload,cases=cases`` and the entries named
``bench:run/test=workload``, which matched no item. Both patches did fail the
workload run (``tim_strobe 0: latency 31 clk_core cycles ...`` and ``east
transfer 60: got ...``). With the item's full name, ``--only faults`` passed
both (``faults 2 of 2``).

The own checks all passed: 325 hold buffers, 0.41% of cell area, as in 1.0;
``clk_core`` skew 70.1 ps and insertion 255.4 ps at SS; ``clk_core`` and
``clk_half`` 5.9 ps apart at SS (6.3 ps in 1.0); SLVT 9.83%; all 16 chains
shift; no control output is unknown after reset, and ``scan_out`` stayed 0 in
all 800 cycles watched in the functional mode while the chains shifted.

Slack of the touched paths, worst over each group, in ps (setup at SS, hold at
FF, with each run's sign-off parasitics):

============================================ ================ ================
Paths                                        1.0 (signoff-6)  1.1 (eco-3)
============================================ ================ ================
into ``cross_rdata[0]`` and ``[1]``, setup   +231.4           +175.5
into ``cross_rdata[0]`` and ``[1]``, hold    +44.1            +49.3
from ``exec``, ``access_we``, setup          +234.0           +175.5
from ``exec``, ``access_we``, hold           +22.2            +30.9
from ``access_addr``, setup                  +217.8           +193.5
from ``access_addr``, hold                   +21.9            +28.5
into ``scan_out`` in shift mode, setup       +5,431.0         +5,408.2
into ``scan_out`` in shift mode, hold        +46.0            +58.2
============================================ ================ ================

Every other figure of the block is that of release 1.0: setup +28.7 ps at SS,
hold +25.0, +15.3 and +8.1 ps at SS, TT and FF in both modes, IR drop 0.91%
on ``VDD`` and 0.89% on ``VSS``, 78.5 mW. The placed cells rose from 37,355 to
37,384 and the cell area from 6,333.8 to 6,336.5 um2. The new cells all lie
in the functional or the scan output paths, none in a clock tree.

Sign-off's DRC check runs the deck on 71 of the die's 352 windows. The
windows of this run held 15 of the 29 new cells. Two more draws of the same
check on the same layout (``--only drc --seed 2`` and ``--seed 3``) passed as
well, and the three draws together held 19 of them. The other ten, the
``scan_mode`` buffer at the pin, eight gates along the north edge and the gates
of ``scan_out[11]`` and ``scan_out[15]``, lay in no drawn window, so the deck
has not been run on them. The router reported no violation around any of them.
