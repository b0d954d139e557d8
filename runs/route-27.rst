route-27: release 3.1's RTL at the default synthesis effort
===========================================================

Run ``route-27`` is ``make layout`` at 8 threads with the sources of commit
``9e2cc36`` (the register-port change and ``ID`` 0x444C_5306 on release 3.0's
flow), with the nine spare clusters of release 3.0. It took about three
minutes.

.. code-block:: text

   Final timing in the functional mode, extracted wires, in ps
   slow         13.6          0.0       30.0          0.0
   fast        301.7          0.0        7.7          0.0
   SRAM input pins: worst setup slack 143.7 ps at energy_window.bank[2].ram.sram/wd_in[38]
   Router violations left: 0
   Cells 40308, cell area 6781.1 um2, utilization 60.4%

The global route ended with no overflow. ``make check-targets`` failed:

.. code-block:: text

   check_targets: 35723 synthesized cells of 5653.2 um2, taps 129.0 um2, SRAMs 12915.4 um2, core 32819.4 um2
   check_targets: 216 spare cells of 25.7 um2 in the placed layout
   check_targets: FAIL utilization: 57.05%, 56.97% synthesized and 0.08% spare (target 56.0%, tolerance 1.0 points)

Sign-off was run by hand at both grades on this layout, before the pin start
file had been built, as ``signoff-24`` and ``signoff-25`` (``--record``, whose
rows were then dropped). Both failed only at ``frozen``, which could not run
(``error run: frozen.start: there is no file build/pins/release_1.1.def``);
the other 29 checks passed, with setup +19.0 ps at 1,125 MHz and +71.3 ps at
1,062.5 MHz, hold +5.8 ps, power 48.04 and 47.57 mW, and logic power 10.89 and
10.42 mW.

The utilization miss is synthesis's (run ``synth-4``): this layout was not
carried further.
