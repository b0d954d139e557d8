regport-sim-2: the register block bench on release 3.2's port
=============================================================

Run ``regport-sim-2`` is ``make regport-sim``, ``make regport-sim-fault`` and
``make regport-sim-drop-fault`` at commit ``aa9f76a``, with the drop sweep and
the two directed cases of the failing handshake added to the bench. ``make
unlock-sim unlock-sim-fault`` on the same RTL, with ``ID`` 0x444C_5307, passed
15 of 15 checks and failed 4 of 15 on its planted fault, at the event-wins
check and its read-back only.

============================================ ============== ==============
Target                                       1,125 MHz      1,062.5 MHz
============================================ ============== ==============
``regport-sim`` (``rtl/``)                   443 of 443     443 of 443
``regport-sim-fault`` (release 3.0's port)   89 wrong       89 wrong
``regport-sim-drop-fault`` (3.1's port)      23 wrong       23 wrong
============================================ ============== ==============

On ``rtl/`` the directed cases run as follows (1,125 MHz; the cycles are the
same at 1,062.5 MHz):

.. code-block:: text

   registers_tb: filed core case: reg_rdata 0x444c5307 after the ID read, MEM_SEL write of 0x0c5a raised at cycle 0 with clk_core rising 0.526 ns after edge 0, rst_core_n low from cycle 4.85 to 12.97, reg_ack rose at 5, fell at 8, rose at 22 and fell at 25, reg_req low from cycle 15, reg_ack seen low at cycle 16, WINDOW read raised at cycle 17 and acknowledged at cycle 22
   registers_tb: filed port case: reg_rdata 0x444c5307 after the ID read, MEM_SEL write of 0x0a5c raised at cycle 0 with clk_core rising 0.081 ns after edge 0, rst_reg_n low from cycle 4.18 to 17.33, reg_ack rose at 5, fell at 7, rose at 32 and fell at 35, reg_req low from cycle 24, reg_ack seen low at cycle 25, WINDOW read raised at cycle 26 and acknowledged at cycle 32

The rise at 22 and at 32 is the ``WINDOW`` read's own acknowledge, with its
value. On release 3.1's port the same cases give:

.. code-block:: text

   registers_tb: filed port case: reg_ack never rises while reg_req is low: WRONG (reg_ack rose with reg_req low at cycle 26)
   registers_tb: filed port case: WINDOW read acknowledged with 0x00090321: WRONG (reg_ack at cycle 26, reg_rdata 0x00000000)
   registers_tb: filed core case: WINDOW read acknowledged with 0x000c0040: WRONG (reg_ack at cycle 19, reg_rdata 0x444c5307)

In the drop sweep the port's hold ends at about edge 4, 32, 8 and 35 for the
short and long core resets and the short and long port resets, and a held
request is acknowledged again four edges later. On release 3.1's port each
form misses at the four values of N in between, five checks a form. On
release 3.0's port only the core forms' range checks miss among the new
checks, since the acknowledge survives the core reset and no repeated
acknowledge comes.

Two mutants that sign-off leaves alive in the port, 101 (``finish`` without
``~hold & cross_req``) and 105 (the access fields loaded on every cycle), were
applied by hand to copies of ``rtl/``, and the bench passed on both at both
grades, as its 181 checks of release 3.1 did on 101.
