sram-data-3: SRAM data pins on release 3.0's RTL at both grades
================================================================

Run ``sram-data-3`` is ``make sram-data`` and ``make sram-data-faults`` on
commit ``29897ea``, from the worktree with an empty ``HOME`` and a fresh build
folder, and ``make -j 3 sram-data GRADE=1062`` with a build folder of its own.
The Makefile's bench runs now include ``unlock``, so the check covers the ten
runs of ``rtl/`` in the simulator with the data-pin monitor bound into every
SRAM wrapper. Every run passed the bench at its grade's period (``clk_core
0.888889 ns`` and ``clk_core 0.941177 ns`` in all ten logs), and no SRAM's
data pins changed while it was idle.

.. code-block:: text

   sram-data: 10 runs: workload, fraction, track, multipath, void, edge, resets, host, range, unlock
   sram-data: instance                                       writes  idle changes  edges compared
   sram-data: correlator.preamble_ram                           208             0          433728
   sram-data: energy_window.bank[0].ram                         332             0          509155
   sram-data: energy_window.bank[1].ram                         329             0          509161
   sram-data: energy_window.bank[2].ram                         327             0          509163
   sram-data: energy_window.bank[3].ram                         329             0          509157
   sram-data: resampler.coef_a_sram                             644             0          505688
   sram-data: resampler.coef_b_sram                             644             0          505148
   sram-data: resampler.gen_bank[0].delay_sram                14827             0          337419
   sram-data: resampler.gen_bank[1].delay_sram                14826             0          336430
   sram-data: resampler.gen_bank[2].delay_sram                14819             0          335731
   sram-data: resampler.gen_bank[3].delay_sram                14818             0          336159
   sram-data: PASS no data-pin change at an idle SRAM, 11 SRAMs over 10 runs

At 1,062.5 MHz the writes are the same and the edges compared are those of
release 2.3's run ``sram-data-2`` (408,965 at the preamble SRAM, for example),
because the stream is the same and only the number of ``clk_core`` edges over
it changes.

============================ ========================= ========================= =========================
Figure                       ``sram-data-2`` (2.3)     3.0 at 1,125 MHz          3.0 at 1,062.5 MHz
============================ ========================= ========================= =========================
runs                         10, patched copy          10, ``rtl/``              10, ``rtl/``
SRAMs with idle changes      0 of 11                   0 of 11                   0 of 11
edges compared, energy bank  480,865 to 480,873        509,155 to 509,163        480,865 to 480,873
============================ ========================= ========================= =========================

With the energy banks' write-data gates stuck open
(``tests/sram_data/energy_gate_open.patch``), the workload run passed the
bench and the check failed at the four banks and nowhere else:

.. code-block:: text

   sram-data: FAIL workload: energy_window.bank[0].ram data pins changed at 96 edges while it wrote at neither
   sram-data: FAIL workload: energy_window.bank[1].ram data pins changed at 95 edges while it wrote at neither
   sram-data: FAIL workload: energy_window.bank[2].ram data pins changed at 95 edges while it wrote at neither
   sram-data: FAIL workload: energy_window.bank[3].ram data pins changed at 95 edges while it wrote at neither
   sram-data-faults: pass: the bench passed, and the check failed at all four energy banks and nowhere else

``make sram-data`` and ``make sram-data-faults`` run in CI at 1,125 MHz. The
run at 1,062.5 MHz and the planted fault at that grade are not in CI, and the
fault was not run at 1,062.5 MHz. The ten simulator runs with ``-j 3`` used
4.5 cores on average over their 13 s, although each is started on one thread.
