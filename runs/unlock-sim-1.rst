unlock-sim-1: directed bench of release 2.3's register core
============================================================

Run ``unlock-sim-1`` is ``make eco-unlock-sim`` and then ``make
eco-unlock-sim-fault`` on a clean clone of commit ``26eb5f1``. The first took
7.1 s, of which ``make eco-sources`` took about 6.5 s, and the second 0.1 s.
The bench ``tests/unlock/registers_core_tb.sv`` drives
``dlsync_registers_core`` of the patched sources at its own ports.

The execute cycle of the write that carries the event, as the bench traced it:

.. code-block:: text

   registers_core_tb: write 0x800 to STATUS with an UNLOCK event in its write cycle, flag set before
   registers_core_tb:   cycle 75: status_unlock 0 write 0 clear 0, UNLOCK 1 -> 1
   registers_core_tb:   cycle 76: status_unlock 1 write 1 clear 1, UNLOCK 1 -> 1
   registers_core_tb:   cycle 77: status_unlock 0 write 0 clear 0, UNLOCK 1 -> 1
   registers_core_tb: event and clear coincide, flag set before: ok (status_unlock, write and the clear of bit 11 high at the same edge)
   registers_core_tb: event wins over a clear in the same cycle, flag set before: ok (unlock_flag 1 after that edge)
   registers_core_tb: STATUS bit 11 reads the flag kept by the event, flag set before: ok (cross_rdata bit 11 1)
   ...
   registers_core_tb: PASS, 15 checks

On the planted fault (``tests/faults/unlock_clear_wins.patch``, the clear
applied after the event is merged in) the event and the clear still coincide,
and the bench fails at the event-wins check and its read-back, with the flag
set before and with it clear before:

.. code-block:: text

   registers_core_tb: event and clear coincide, flag set before: ok (status_unlock, write and the clear of bit 11 high at the same edge)
   registers_core_tb: event wins over a clear in the same cycle, flag set before: WRONG, unlock_flag 0 after that edge
   registers_core_tb: STATUS bit 11 reads the flag kept by the event, flag set before: WRONG, cross_rdata bit 11 0
   registers_core_tb: event wins over a clear in the same cycle, flag clear before: WRONG, unlock_flag 0 after that edge
   registers_core_tb: STATUS bit 11 reads the flag kept by the event, flag clear before: WRONG, cross_rdata bit 11 0
   registers_core_tb: FAIL, 4 of 15 checks wrong
   eco-unlock-sim-fault: pass: the bench failed at the event-wins check and its read-back only

A probe on a private copy of the bench, with the event placed one cycle early
(two edges after the request), failed the coincidence check at both writes,
so the event-wins check cannot pass with the event outside the write cycle.
