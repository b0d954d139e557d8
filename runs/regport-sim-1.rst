regport-sim-1: the register block across core and port resets
==============================================================

Run ``regport-sim-1`` is ``make regport-sim`` and ``make regport-sim-fault``
at commit ``e9e6bc0`` (the bench of ``tests/regport`` on release 3.1's RTL of
commit ``9e2cc36``), repeated at commit ``7dee099``. Both targets run the
bench at both grades, in under a second.

.. code-block:: text

   registers_tb: PASS, 181 checks            (clk_core at 0.888889 ns)
   registers_tb: PASS, 181 checks            (clk_core at 0.941177 ns)
   registers_tb: form 1: reg_ack low during the core reset from edge 4: WRONG (reg_ack high at 338.001 ns)
   registers_tb: form 1: held write carried out after the core reset: WRONG (no reg_ack rise after the release, reg_ack 1)
   registers_tb: form 1: DELAY read back after the core reset: WRONG (reg_rdata 0x00000000, wrote 0x00000123)
   regport-sim-fault: grade 1125: 87 misses, all at the core reset's checks
   regport-sim-fault: grade 1062: 87 misses, all at the core reset's checks
   regport-sim-fault: pass: the bench failed at the core reset's reg_ack and held-write checks only

The three ``WRONG`` lines are from the planted fault
(``tests/faults/regport_ack_survives_reset.patch``), which clears ``reg_ack``
with the port's own reset only, as release 3.0 did. On it the bench fails
form 1 and 28 of form 2's 32 falls with the same three checks each. The 32
falls of form 2 put the fall of ``rst_core_n`` between the core's completion
and the rise of ``reg_ack`` in 25 cases at 1,125 MHz and 24 at 1,062.5 MHz;
``reg_ack`` fell at the fourth ``clk_reg`` edge after 18 of the 33 falls of
``rst_core_n`` and rose at the third after 4.

Surviving mutant 101 of sign-off's draw (``finish`` without ``~hold &
cross_req``) was applied by hand to a copy of the RTL: the bench passes on it
at both grades, so it stays a listed survivor.

The register core's bench ran in the same tree with the new ``ID``: ``make
unlock-sim`` passed 15 of 15, and ``make unlock-sim-fault`` failed 4 of 15 at
the event-wins check and its read-back only, as it should.
