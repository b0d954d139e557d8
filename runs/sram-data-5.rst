sram-data-5: SRAM data pins on release 3.2's RTL
================================================

Run ``sram-data-5`` is ``make sram-data sram-data-faults`` at 1,125 MHz on
commit ``aa9f76a`` (release 3.2's RTL with the register-port change and ``ID``
0x444C_5307):

.. code-block:: text

   sram-data: PASS no data-pin change at an idle SRAM, 11 SRAMs over 10 runs
   sram-data-faults: pass: the bench passed, and the check failed at all four energy banks and nowhere else

With the energy banks' write-data gates stuck open, each bank's data pins
changed at 95 or 96 edges of the workload run at which it wrote nothing, as
on release 3.1's RTL.
