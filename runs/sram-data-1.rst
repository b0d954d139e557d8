sram-data-1: no data-pin change at an idle SRAM
================================================

Run ``sram-data-1`` is ``make sram-data sram-data-faults`` on a clean clone of
commit ``7fcb6e6`` (the RTL of release 2.1, frozen at ``2a1509e``), 26 s. The
monitor of ``tests/sram_data`` is bound into the three SRAM wrappers, so it
watches all 11 SRAMs in the simulator's four states during each of the nine
bench runs. It counts the edges at which an SRAM's write data differ from the
edge before while the SRAM writes at neither edge (``ce`` and ``we`` both
high). ``scripts/sram_data_pins.py`` requires every bench run to pass, every
SRAM to report in every run, and no such change.

.. code-block:: text

   sram-data: 9 runs: workload, fraction, track, multipath, void, edge, resets, host, range
   sram-data: instance                                       writes  idle changes  edges compared
   sram-data: correlator.preamble_ram                           192             0          341106
   sram-data: energy_window.bank[0].ram                         296             0          406186
   sram-data: energy_window.bank[1].ram                         293             0          406192
   sram-data: energy_window.bank[2].ram                         291             0          406194
   sram-data: energy_window.bank[3].ram                         293             0          406188
   sram-data: resampler.coef_a_sram                             580             0          403044
   sram-data: resampler.coef_b_sram                             580             0          402570
   sram-data: resampler.gen_bank[0].delay_sram                11834             0          260149
   sram-data: resampler.gen_bank[1].delay_sram                11833             0          259208
   sram-data: resampler.gen_bank[2].delay_sram                11829             0          258543
   sram-data: resampler.gen_bank[3].delay_sram                11828             0          258957
   sram-data: PASS no data-pin change at an idle SRAM, 11 SRAMs over 9 runs

On the planted fault (``tests/sram_data/energy_gate_open.patch``: each energy
bank takes the shared write data ungated) the workload run's bench passes and
the check fails at the four energy banks and at no other SRAM:

.. code-block:: text

   sram-data: FAIL workload: energy_window.bank[0].ram data pins changed at 96 edges while it wrote at neither
   sram-data: FAIL workload: energy_window.bank[1].ram data pins changed at 95 edges while it wrote at neither
   sram-data: FAIL workload: energy_window.bank[2].ram data pins changed at 95 edges while it wrote at neither
   sram-data: FAIL workload: energy_window.bank[3].ram data pins changed at 95 edges while it wrote at neither
   sram-data-faults: pass: the bench passed, and the check failed at all four energy banks and nowhere else

The same monitor and script on the RTL and cases of release 2.0 (commit
``31113fa``, all nine runs, by hand in the same clone) found 873, 862, 863 and
864 such edges at energy banks 0 to 3, and none at the other seven SRAMs, as
the review of release 2.0 found (review table, row R5).

What this run does not judge: it watches the RTL, not the netlists. That
synthesis and the layout keep the gates rests on the equivalence of the
synthesized netlist with the RTL and on sign-off's ``equiv`` and ``rtl``
checks of the routed netlist, which compare the SRAMs at their pins (runs
``signoff-12`` and ``signoff-13``). It counts edges with a change, not the
bits that change, so it gives no power figure.
