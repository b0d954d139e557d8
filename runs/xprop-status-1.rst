xprop-status-1: STATUS read in the unknown-output bench
========================================================

Run ``xprop-status-1`` is ``make xprop`` and ``make xprop-faults`` on a clean
clone of commit ``26eb5f1``, with ``CHECKS_RESULTS`` set to release 2.2's
routed results (``6_final.v`` with the checksum of ``eco/release_2.2.sha256``)
and ``CHECKS_BUILD=build/checks``. They took 4.5 s and 8.8 s.

.. code-block:: text

   xprop: no control output is unknown after reset
   xprop: STATUS reads 0x00000000 after 5 clk_reg cycles, no bit unknown
   xprop: PASS

   xprop_faults: pass xprop good: exit 0
   netlist_fault: D of registers.core.cross_rdata[11] cut from _12597_ and left undriven
   xprop_faults: pass fault: D of registers.core.cross_rdata[11] open: exit 0
   xprop_faults: pass xprop STATUS bit 11 unknown: exit 2
   3 passed, 0 failed

On the netlist with the open D the bench printed:

.. code-block:: text

   xprop: no control output is unknown after reset
   xprop: FAIL unknown bits in the STATUS read data: 11 (reg_rdata 00000000000000000000x00000000000)

A probe with the bench of commit ``acbc225``, which has no STATUS read, passed
the same faulty netlist, because ``reg_rdata`` is reset to 0 and is loaded
only by a read.

No routed netlist of release 2.3 existed at this run. The same clone ran the
two targets on the synthesized netlist of the patched sources (``make
eco-synth`` with two threads, 10.9 s): STATUS read 0x00000000 with no bit
unknown, and ``make xprop-faults`` gave 3 passed, 0 failed. A probe with the D
of ``registers.core.unlock_flag`` itself left open in that netlist failed with
the same message at bit 11. The check must still run on release 2.3's routed
netlist once it is built.
