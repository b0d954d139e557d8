eco-1: first release 1.1 ECO on the routed 1.0 database
=======================================================

Run ``eco-1`` was the first ``make eco-layout`` (work tree after commit
``566106c``) on the routed 1.0 database of that commit, rebuilt by ``make
layout`` with both layout pictures byte for byte as committed. It was judged by
``signoff run signoff/dlsync_eco.toml --only logic,timing,layout,decks,goals``
and by ``--only frozen,structure``.

The ECO put 16 AND gates with ``scan_mode`` in front of the scan output buffers
and nine gates in front of ``cross_rdata`` bits 0 and 1 for the new ``ID``
value. It placed 25 cells in the gaps of 27 filler cells, rerouted 58 nets
that gained or lost a pin, and refilled the rows. The router left no violation,
and the whole stage, with the final database and the GDS, took about five
minutes on four threads.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   figures: cells_added=25 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=62
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 20 pins over; worst eco_scan_out_gate_11/B 0.5056 ns (at most 0.32), eco_scan_out_gate_15/B 0.5039 ns
   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 28 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:130,
         set_false_path at constraints/func.sdc:132
   PASS  drc          3 of 3 items passed

Three faults followed.

- ``scan_mode`` reached all 16 gates and its three old loads as one net from the
  port. Five chains end far from the north edge (up to 148 um from the pin), and
  the port's driver could not keep that wire within the slew limit. The ECO
  now puts a BUFx8 at the pin for the gates within 50 um and a BUFx4 halfway
  to each group of far gates (three groups).
- With ``scan_mode`` at 0, the scan outputs are constant in the functional
  mode, so the functional constraints' bound and hold exception on
  ``scan_out*`` matched no path. The constraints of 1.0 stay as they are, and
  ``eco/scan_out_constraints.patch`` drops the two lines in the patched copy
  that release 1.1 is timed with.
- Sign-off's ``frozen`` check does not count filler cells as start cells, so the
  displaced fillers listed under ``except`` matched nothing and failed the
  ``listed`` item. The list was removed.

The frozen figures also show that the router rewired 4 nets beside the 58 that
the ECO touched. Run ``eco-2`` first allowed for them in the targets, and then
found the cause and removed it.
