unlock-sim-2: directed bench of the register core on release 3.0's RTL
======================================================================

Run ``unlock-sim-2`` is ``make unlock-sim`` and then ``make unlock-sim-fault``
on commit ``29897ea``, from the worktree with an empty ``HOME`` and a fresh
build folder. The bench ``tests/unlock/registers_core_tb.sv`` now drives
``dlsync_registers_core`` of ``rtl/`` directly, where release 2.3's run
``unlock-sim-1`` drove the patched copy. Each target took under a second.

.. code-block:: text

   registers_core_tb: ID reads 0x444C_5305: ok (cross_rdata 0x444c5305)
   registers_core_tb: UNLOCK is 0 after reset: ok (STATUS bit 11 reads 0)
   ...
   registers_core_tb:   cycle 76: status_unlock 1 write 1 clear 1, UNLOCK 1 -> 1
   registers_core_tb: event and clear coincide, flag set before: ok (status_unlock, write and the clear of bit 11 high at the same edge)
   registers_core_tb: event wins over a clear in the same cycle, flag set before: ok (unlock_flag 1 after that edge)
   registers_core_tb: STATUS bit 11 reads the flag kept by the event, flag set before: ok (cross_rdata bit 11 1)
   ...
   registers_core_tb: PASS, 15 checks

With ``tests/faults/unlock_clear_wins.patch`` on a copy of ``rtl/`` the event
and the clear still coincide, and the bench fails at the event-wins check and
its read-back, with the flag set before and with it clear before:

.. code-block:: text

   registers_core_tb:   cycle 76: status_unlock 1 write 1 clear 1, UNLOCK 1 -> 0
   registers_core_tb: event wins over a clear in the same cycle, flag set before: WRONG, unlock_flag 0 after that edge
   registers_core_tb: STATUS bit 11 reads the flag kept by the event, flag set before: WRONG, cross_rdata bit 11 0
   registers_core_tb: event wins over a clear in the same cycle, flag clear before: WRONG, unlock_flag 0 after that edge
   registers_core_tb: STATUS bit 11 reads the flag kept by the event, flag clear before: WRONG, cross_rdata bit 11 0
   registers_core_tb: FAIL, 4 of 15 checks wrong
   unlock-sim-fault: pass: the bench failed at the event-wins check and its read-back only

=================================== ======================== ========================
Figure                              ``unlock-sim-1`` (2.3)   ``unlock-sim-2`` (3.0)
=================================== ======================== ========================
RTL                                 patched copy             ``rtl/``
``ID`` read                         0x444C_5304              0x444C_5305
checks passed                       15 of 15                 15 of 15
checks wrong on the planted fault   4 of 15                  4 of 15
=================================== ======================== ========================

The target's own judgement was seen to fail once: in a scratch copy of the
tree whose ``unlock_clear_wins.patch`` only changes a comment, ``make
unlock-sim-fault`` printed ``unlock-sim-fault: FAIL the bench passed with the
clear winning`` and stopped with an error. Both targets run in ``make ci``.
