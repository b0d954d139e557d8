sram-data-2: SRAM data pins on release 2.3's RTL
=================================================

Run ``sram-data-2`` was ``make eco-sram-data``: the ten bench runs of release
2.3 (the nine of release 2.2 and ``unlock``) on the patched RTL and cases, in
the simulator with the data-pin monitor bound into every SRAM wrapper, judged
by ``scripts/sram_data_pins.py``. Every run passed the bench, and no SRAM's
data pins changed while it was idle.

.. code-block:: text

   sram-data: correlator.preamble_ram                           208             0          408965
   sram-data: energy_window.bank[0].ram                         332             0          480865
   sram-data: energy_window.bank[1].ram                         329             0          480871
   sram-data: energy_window.bank[2].ram                         327             0          480873
   sram-data: energy_window.bank[3].ram                         329             0          480867
   sram-data: resampler.coef_a_sram                             644             0          477595
   sram-data: resampler.coef_b_sram                             644             0          477074
   sram-data: resampler.gen_bank[0].delay_sram                14827             0          318499
   sram-data: resampler.gen_bank[1].delay_sram                14826             0          317554
   sram-data: resampler.gen_bank[2].delay_sram                14819             0          316885
   sram-data: resampler.gen_bank[3].delay_sram                14818             0          317294
   sram-data: PASS no data-pin change at an idle SRAM, 11 SRAMs over 10 runs

The change of release 2.3 drives no SRAM pin, and the counts are those of the
nine runs of release 2.2 with the run ``unlock`` added. ``make eco-sram-data``
runs in CI.
