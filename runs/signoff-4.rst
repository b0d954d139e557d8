signoff-4: SIGNOFF PASS on the layout of route-5, with the die-area goal
========================================================================

Run ``signoff-4`` was ``signoff run signoff/dlsync.toml -j 8 --record`` on the
database of run ``route-5`` (commit ``f072cbd`` for the RTL, constraints and
layout scripts), with the locked limits that now hold the die area as a goal.
It renewed ``runs/signoff.csv``. The project's own checks and the hand-off
views then ran on the same layout with the parasitics that sign-off extracted.
It is not a run from a clean checkout; run ``signoff-5`` is.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================== ========================================= ==========================
Figure                             ``signoff-4``                             ``signoff-3``
================================== ========================================= ==========================
Setup WNS func SS / TT / FF        +28.7 / +268.3 / +368.6 ps                +17.4 / +271.3 / +369.1
Setup WNS shift SS                 +4,479.3 ps                               +4,521.5
Hold WNS, both modes SS / TT / FF  +25.0 / +15.3 / +8.1 ps                   +45.7 / +30.7 / +18.3
Clock skew, latency (sign-off)     21.5 ps, 245.1 ps                         17.4 ps, 263.9 ps
Clock slew, port skew              28.7 ps, 9.1 ps                           24.2 ps, 8.7 ps
Static IR drop                     VDD 0.91%, VSS 0.89%                      VDD 1.78%, VSS 1.97%
Power                              78.5 mW, of which SRAMs 68.0 mW           78.9 mW, 68.0 mW
Placed cells, cell area            37,355, 6,333.8 um2                       41,067, 6,616.7 um2
Die area (goal at most 34,426)     34,425.6 um2                              34,425.6 um2
Utilization (routed)               59.0%                                     59.9%
Wire, vias, router violations      379,460 um, 417,900, 0                    376,653 um, 424,403, 0
Lines, branches covered            98.6%, 97.2%                              98.6%, 97.2%
Mutants caught                     93% overall, 85% in control logic         93%, 85%
Throughput, strobe latency         983.04 Msample/s, 25 to 26 cycles         the same
================================== ========================================= ==========================

Timing, power and IR drop that involve an SRAM rest on the SRAMs' abstract,
typical-only views, so those figures are estimates. The antenna check is not
applicable, because the kit has no antenna rules.

Own checks
----------

``make own-checks`` on the same layout, with sign-off's parasitics, passed
(``own-checks: PASS hold-report clock-report vt-share scan-shift xprop``).

.. code-block:: text

   hold_report: All hold buffers     325     329  25.88      0.41
   hold_report: PASS hold buffers are 0.41% of standard-cell area (under 10%)
   clock_report: SS     clk_core    7358    11    185.4    244.9        255.5     70.1  met
   clock_report: SS     mean insertion of clk_core 244.9 ps against clk_half 238.6 ps: 6.3 ps apart (at most 25), met
   clock_report: PASS skew at most 80 ps, insertion at most 350 ps, clk_core and clk_half within 25 ps
   vt_share: PASS SLVT is 9.84% of 37355 cells (at most 35%)
   scan_shift: PASS 16 chains
   xprop: PASS no control output is unknown after reset

The clock report includes the SRAM clock pins, which are driven ahead of the
flip-flops, so the ``clk_core`` skew at SS (70.1 ps) is mostly that advance.

Views
-----

``make views`` on the same layout and parasitics wrote and read back every
view, the timing models of both modes and the hold report. Both delivered
constraints files read in a plain ``sta`` session with no warning and no error,
and ``make views-sdc-faults`` saw the read-back fail on each of its four
planted faults. The figures are in the integration notes.

.. code-block:: text

   sdc func read back in plain OpenSTA: 0 warnings, 0 errors, 0 new procedures, clocks clk_core, clk_dfe, clk_half, clk_reg
   sdc shift read back in plain OpenSTA: 0 warnings, 0 errors, 0 new procedures, clocks clk_core, clk_dfe, clk_half, clk_reg
   views-sdc-faults: pass misspelt_port: read-back failed, says 'Warning 366: misspelt_port.sdc line 63, port 'rst_cor_n' not found.'
   views-sdc-faults: pass signoff_call: read-back failed, says 'views: the read stopped: Error: signoff_call.sdc, 28 invalid command name "at_mean_arrival"'
