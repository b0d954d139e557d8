Dolina-DLSYNC interface
=======================

This page gives everything that is seen at the ports and registers of
``dlsync``. The algorithms behind them are in :doc:`specification`.

Ports
-----

Every port except the clocks and resets has a register at the boundary. Port
budgets count from the mean clock arrival at those registers.

================== ===== ====== ============ ==============================================================
Port               Width Dir    Clock        Function
================== ===== ====== ============ ==============================================================
``clk_core``       1     in                  core clock, 1,125 MHz, or 1,062.5 MHz at the slower grade
``clk_half``       1     in                  ``clk_core`` / 2, edge-aligned
``clk_dfe``        1     in                  front-end clock, 245.76 MHz
``clk_reg``        1     in                  register-port clock, 250 MHz
``rst_core_n``     1     in     async        core reset, active low
``rst_half_n``     1     in     async        ``clk_half`` reset, active low
``rst_dfe_n``      1     in     async        ``clk_dfe`` reset, active low
``rst_reg_n``      1     in     async        ``clk_reg`` reset, active low
``dfe_data``       128   in     ``clk_dfe``  antenna a in bits [32a+31:32a], I in the upper 16 bits
``dfe_valid``      1     in     ``clk_dfe``  a sample is presented
``dfe_slot``       1     in     ``clk_dfe``  the sample starts a frame (read with ``dfe_valid``)
``fft_data``       64    out    ``clk_half`` two antenna-samples, even antenna in [31:0]
``fft_ant``        1     out    ``clk_half`` 0: antennas 0 and 1, 1: antennas 2 and 3
``fft_valid``      1     out    ``clk_half`` a transfer is present
``fft_sym``        1     out    ``clk_half`` the transfer starts a symbol
``tim_timing``     24    out    ``clk_core`` {position[11:0], fraction[5:0], sequence[5:0]}
``tim_strobe``     1     out    ``clk_core`` one cycle per evaluated frame
``tim_lock``       1     out    ``clk_core`` locked
``reg_req``        1     in     ``clk_reg``  request (four-phase)
``reg_we``         1     in     ``clk_reg``  1: write, 0: read
``reg_addr``       12    in     ``clk_reg``  word address
``reg_wdata``      32    in     ``clk_reg``  write data
``reg_ack``        1     out    ``clk_reg``  acknowledge (four-phase)
``reg_rdata``      32    out    ``clk_reg``  read data, valid while ``reg_ack`` is high after a read
``scan_en``        1     in     all          scan shift enable
``scan_mode``      1     in     static       test mode: reset synchronizers are bypassed
``scan_in``        16    in     all          scan chain inputs
``scan_out``       16    out    all          scan chain outputs, 0 while ``scan_mode`` is low (release 1.1)
================== ===== ====== ============ ==============================================================

Input timing: 2,000 ps on ``dfe_*`` and 1,600 ps on ``reg_*``. Output timing:
750 ps on ``fft_*``, 420 ps on ``tim_*`` and 1,600 ps on ``reg_*``.

West port
~~~~~~~~~

A sample is taken on every ``clk_dfe`` edge with ``dfe_valid`` high. There is no
back-pressure. Samples presented while the write side of the FIFO is held in
reset are dropped, and after a restart the core discards samples until the
next slot marker, as :doc:`specification` describes.

East port
~~~~~~~~~

Each valid time sample gives two transfers on consecutive or later
``clk_half`` cycles: antennas 0 and 1 with ``fft_ant`` low, then antennas 2 and 3
with ``fft_ant`` high. ``fft_data`` and ``fft_ant`` hold their values while
``fft_valid`` is low, except that a reset of the core or of the output stage sets
``fft_ant`` to 0. ``fft_sym`` is low whenever ``fft_valid`` is low, and can be
high only on a transfer with ``fft_ant`` low.

North timing result
~~~~~~~~~~~~~~~~~~~

``tim_strobe`` is high for one ``clk_core`` cycle per evaluated frame.
``tim_timing`` and ``tim_lock`` change only in that cycle and hold otherwise.
After reset all three are 0.

Register port
-------------

The port uses a four-phase handshake on ``clk_reg``:

#. You set ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raise ``reg_req``.
   They must stay stable until ``reg_ack`` rises.
#. The block carries out the access in ``clk_core`` and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid from the cycle in which ``reg_ack`` rises.
#. You lower ``reg_req``.
#. The block lowers ``reg_ack``. A new request may start in the next cycle.

``reg_rdata`` holds the last read value until the next read is acknowledged.
Accesses to the SRAMs wait for a cycle in which the datapath does not use that
SRAM, which delays ``reg_ack``.

``reg_ack`` rises only for a request that has stayed high since its access
started, and never while ``reg_req`` is low. Once you have lowered ``reg_req``
and seen ``reg_ack`` low, your access is over, and the next ``reg_ack`` answers
your next request. This holds across resets as well:

* No request is acknowledged while the core or the register-port logic is in
  reset, except an access that the core completed before ``rst_core_n`` took
  hold. That access can still be acknowledged up to three ``clk_reg`` cycles
  after ``rst_core_n`` falls, and the reset returns a register that it wrote to
  its reset value.
* A reset of either side brings ``reg_ack`` low while it lasts, even with
  ``reg_req`` high.
* A request that is still high when the reset ends is carried out again, and
  acknowledged if you keep ``reg_req`` high until ``reg_ack`` rises, as for any
  request. This applies whether or not you saw ``reg_ack`` rise before the
  reset.
* If you lower ``reg_req`` during the reset or after it, before ``reg_ack``
  rises again, no acknowledge follows for that request. A write ended this way
  may or may not have taken effect, and a read returns no data.

Register map
~~~~~~~~~~~~

Addresses are 32-bit word addresses. Unlisted addresses read 0 and ignore
writes. Unlisted bits read 0. Write to a read-only register has no effect.

========= ============ ====== ================================================================================
Address   Name         Access Fields (reset value)
========= ============ ====== ================================================================================
0x000     ``ID``       RO     [31:0] 0x444C_5307 in release 3.2 (see the release table below)
0x001     ``CTRL``     RW     [0] ``ENABLE`` (0), [12:8] ``PREAMBLE`` (0)
0x002     ``INPUT``    RW     [3:0] ``ROUND_SHIFT`` (0)
0x003     ``WINDOW``   RW     [11:0] ``WIN_START`` (64), legal 33 to 4,095; [19:16] ``WIN_LOG2`` (12), legal 5 to 12
0x004     ``SEARCH``   RW     [2:0] ``FRAMES_LOG2`` (0), legal 0 to 4; [11:8] ``LOSS_FRAMES`` (4), legal 1 to 15;
                              [23:16] ``THRESH`` (64)
0x005     ``DELAY``    RW     [12:0] ``BASE`` (0)
0x006     ``SYMBOL``   RW     [11:0] ``SYM_LEN`` (2,048), legal 4 to 4,095
0x008     ``STATUS``   RO/W1C [0] ``LOCK``, [1] ``ALIGNED``; sticky, cleared by writing 1: [8] ``RANGE`` (0),
                              [9] ``HOST_ERROR`` (0), [10] ``VOID`` (0), [11] ``UNLOCK`` (0)
0x009     ``TIMING``   RO     [23:0] the last ``tim_timing``
0x00A     ``APPLIED``  RO     [15:0] the applied delay T in 1/64 of a sample
0x010     ``MEM_SEL``  RW     [11:0] ``INDEX`` (0), [12] ``MEMORY`` (0): 0 energy, 1 delay buffer
0x011     ``MEM_DATA`` RW     the 32-bit lane that ``MEM_SEL`` selects
0x100     ``COEF_A``   RW     64 words, 0x100 + phase: [9:0] h0, [20:10] h1
0x140     ``COEF_B``   RW     64 words, 0x140 + phase: [10:0] h2, [20:11] h3
0x200     ``PREAMBLE`` RW     512 words, 0x200 + 8 w + j: bits [32j+31:32j] of preamble SRAM word w
========= ============ ====== ================================================================================

The ``ID`` register changes with every release that differs at the ports.

======= ============= ==========================================================================
Release ``ID``        Change at the ports
======= ============= ==========================================================================
1.0     0x444C_5301   first release, with ``scan_out`` carrying the end of each chain in every mode
1.1     0x444C_5302   ``scan_out`` is 0 while ``scan_mode`` is low
2.0     0x444C_5303   none beyond ``ID``: SRAM and register clocks are gated for power (see below)
2.1     0x444C_5303   none: release 2.0 in a new layout with every pin where release 1.1 has it
2.2     0x444C_5303   none: release 2.1 in a new layout with spare cells in its base layers
2.3     0x444C_5304   ``STATUS[11]`` ``UNLOCK``, made in the metal and via layers of release 2.2
3.0     0x444C_5305   none beyond ``ID``: ``clk_core`` at 1,125 MHz, and 1,062.5 MHz at the
                      slower grade
3.1     0x444C_5306   ``reg_ack`` falls during a reset of either side of the register port, and a
                      request held high across the reset is carried out after it
3.2     0x444C_5307   ``reg_ack`` rises only for a request that has stayed high since its access
                      started, also when a request held across a reset is lowered after it
======= ============= ==========================================================================

Release 2.0 is a new layout of the same ports and outline, with its pins on the
same edges but partly at new positions. Release 2.1 puts every pin back where
releases 1.0 and 1.1 have it (:doc:`integration`, Outline and pins).
At the ports the chip sees only the new ``ID`` value, ``scan_out`` held at 0 while ``scan_mode`` is low as in
release 1.1, and lower power. Each SRAM is clocked only on the edges that access
it, and the resampler reads one time sample from the delay buffer per time sample
in steady state, so the register map, the protocol, the outcomes below and the
stream at every port are those of release 1.1. The power figures are in
:doc:`integration`.

Release 2.3 changes only the wiring of release 2.2's layout. Its pins, abstract,
outline, modes and port budgets are those of release 2.2, and at the ports it
differs only in ``STATUS[11]`` and the ``ID`` value (:doc:`specification`,
Release 2.3).

Release 3.0 keeps the function, register map and protocol of release 2.3, and
its pins and outline. It is signed off at two grades on one layout, with
``clk_core`` at 1,125 MHz and at 1,062.5 MHz and ``clk_half`` at half of
either, and both grades read the same ``ID``.

Release 3.1 is a new layout of the same pins and outline at the same two
grades. At the ports it differs from release 3.0 in ``ID`` and in the register
port under reset (Register port above). In release 3.0 a core reset left
``reg_ack`` high, and a request held high across the reset was not carried out
again.

Release 3.2 is a new layout of the same pins and outline at the same two
grades. At the ports it differs from release 3.1 in ``ID`` and in the register
port after a reset (Register port above). In release 3.1 a request that was
carried out again after a reset raised ``reg_ack`` when the core completed it,
even when ``reg_req`` had been lowered since, so the host's next access could
take that acknowledge.

``LOCK`` equals ``tim_lock``. ``ALIGNED`` is high while a locked timing is
applied and the lock has not been lost since. ``RANGE`` is set two ``clk_core``
cycles after the strobe of a timing that passed its lock test but was outside
the delay range and not applied.
``HOST_ERROR`` is set by a host write to the energy or delay SRAMs while
``ENABLE`` is high. ``VOID`` is set by every void frame.

``UNLOCK`` is set at the strobe of a track evaluation that takes the lock away,
that is the ``LOSS_FRAMES``-th miss in a row while locked. It tells you that
the lock was lost even when the controller has locked again before you read
``STATUS``, which ``LOCK`` alone cannot show. ``UNLOCK`` is not set when
``tim_lock`` falls for any other reason. A core reset, even one from a
``rst_core_n`` pulse of one ``clk_core`` cycle, clears it, and clearing
``ENABLE`` while locked leaves it as it was. A failed search does not set it
either, since the controller is not locked then. Bit 11 reads 0 in releases
before 2.3.

Each sticky bit is cleared by a ``STATUS`` write with a 1 in its position, and
a 0 leaves it as it is. When the bit's event and such a write fall in the same
``clk_core`` cycle, the event wins and the bit stays set. The core reset
clears all four.

``MEM_DATA`` reaches the energy SRAMs with ``INDEX`` as the position d (bank
d[3:2], word d[11:4], lane d[1:0]), and the delay SRAMs with ``INDEX`` =
{slot[9:0], antenna[1:0]} (bank slot[1:0], word slot[9:2], lane antenna).

Writes that are narrower than the SRAM word (preamble lanes, energy and delay
lanes) are a read, a merge and a write of the whole word.

Where requests meet
-------------------

=========================================== ===================================================================
Case                                        Outcome
=========================================== ===================================================================
Host read of any SRAM while the stream runs Carried out in a free cycle. The value is the word's content
                                            before or after a datapath update of the same cycle window; the
                                            order is free.
Host write to an energy or delay SRAM,      No effect on the SRAM; ``HOST_ERROR`` is set and ``reg_ack`` is
``ENABLE`` high                             returned as usual.
Host write to an energy or delay SRAM,      Carried out.
``ENABLE`` low
Host write to the preamble SRAM             Carried out. The taps change at the next slot marker. A write
                                            close to a marker may meet the tap reload: the reload then sees the
                                            old or the new word, and the order is free.
Change of ``PREAMBLE``                      Takes effect at the next slot marker.
Host write to a coefficient SRAM            Carried out. It takes effect at the next applied delay. A write
                                            close to an apply point may meet the coefficient read, which then
                                            takes the old or the new word, and the order is free.
Write of any control register while         Takes effect at once, except that a frame in progress keeps the
``ENABLE`` is high                          window it started with only if ``WINDOW`` and ``SEARCH`` are
                                            unchanged; change them with ``ENABLE`` low.
Slot marker early (before the end guard)    The frame is void and a new frame starts at the marker.
Slot marker twice                           As early: the second marker starts a new frame.
Slot marker late or missing                 The window still closes at its end guard; the next frame starts
                                            at the next marker, whenever it comes.
``ENABLE`` falls                            The datapath stops, ``tim_lock`` falls without a strobe and
                                            ``UNLOCK`` is not set, the east port stops after the time samples
                                            already in flight. A frame in progress ends without a strobe and
                                            does not set ``VOID``. Samples are read and discarded.
``ENABLE`` rises                            A restart.
=========================================== ===================================================================

Resets
------

Each reset is synchronized in its own domain. A reset of either side of a
crossing clears both sides of it: each side holds its half in reset until the
other side has acknowledged, through a synchronizer, that it is in reset too.
On the FIFO the read side is released first and the west write side last.
No reset clears the contents of an SRAM.

================ ==========================================================================================
Reset            Effect of this reset alone
================ ==========================================================================================
``rst_core_n``   Clears all core logic and every register of the map to its reset value. Clears the FIFO
                 (both sides), the register handshake (both sides) and the output stage (both sides). The
                 east port stops, and transfers still in flight when the reset takes hold are lost.
                 ``tim_*`` return to 0, and a restart follows.
``rst_dfe_n``    Clears the FIFO (both sides). The core sees a restart: the frame in progress is void, a
                 search accumulation restarts, and the lock state, the count of track misses and the
                 applied delay are kept.
``rst_reg_n``    Clears the register handshake (both sides) and ``reg_ack`` and ``reg_rdata``. Registers and the
                 datapath are not affected. A request in progress in the core completes, but is not
                 acknowledged.
``rst_half_n``   Clears the output stage (both sides). Transfers due while it is in reset are lost. The
                 east port resumes with antennas 0 and 1 of the next time sample after the output stage
                 leaves reset. The datapath is not affected.
================ ==========================================================================================
