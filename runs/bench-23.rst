bench-23: the bench, coverage and mutants of release 2.3
=========================================================

Run ``bench-23`` was ``make eco-sources``, then the command of ``make
eco-signoff-ci`` by hand on four threads with its own output folder, on the
sources of commit ``1193cc7``:

.. code-block:: sh

   signoff run signoff/dlsync_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench-23

It judged the patched copy of the RTL with the ten runs of release 2.3, the
nine of release 2.2 and the new run ``unlock``, generated in the copy by the
patched model. It took 7 minutes on four threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 417 s
         note: all: set aside by rule, without proof, and redrawn: 14, 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: survivor 8 (all): build/eco/src/rtl/dlsync_reset_sync.sv:21: core_reset.test_mode stuck at 0 at pin A of core_reset.mode_invert
         note: survivor 29 (all): build/eco/src/rtl/dlsync_resampler.sv:525: resampler.partial_valid stuck at 1
         note: survivor 99 (control): build/eco/src/rtl/dlsync_registers_core.sv:202: 'orphan | hold' stuck at 0 in 'orphan <= orphan | hold;', in the logic of registers.core.orphan
         note: survivor 101 (control): build/eco/src/rtl/dlsync_registers_port.sv:84: '~hold & cross_req' stuck at 1 in '~hold & cross_req & done', in the logic of registers.port.finish
         note: survivor 105 (control): build/eco/src/rtl/dlsync_registers_port.sv:98: registers.port.start stuck at 1 as the condition of 'if (start) begin', in the logic of registers.port.cross_we
   [unlock] end: host ops 183/183, strobes 22/22, transfers 23904/23904, resync skips 0, unjudged 4, errors 0

For the release 2.2 column, ``signoff run signoff/dlsync.toml --only
bench,coverage -j 4`` ran on the same commit.

============================== ======================== ========================
Figure                         Release 2.2              Release 2.3
============================== ======================== ========================
lines covered                  98.664% (1,108 of 1,123) 98.669% (1,112 of 1,127)
branches covered               97.315% (435 of 447)     97.315% (435 of 447)
mutants caught, all modules    28 of 30 (93.3%)         28 of 30 (93.3%)
mutants caught, control logic  17 of 20 (85%)           17 of 20 (85%)
bench runs                     9                        10
all runs in Verilator          8.9 s                    11.0 s
============================== ======================== ========================

The survivors are the five of releases 2.0 to 2.2 with the same numbers. No
mutant of the draw lies in the new logic. The 34 mutations of that logic run
by hand on a private copy, each on all ten runs, were all caught but one, the
clear winning over a loss of lock in the same ``clk_core`` cycle, which no
case can time and a directed simulation of the register core must catch
(verification notes, Release 2.3). On the first draft of the run ``unlock``,
three more passed every run: ``access_wdata[11]`` stuck at 1, ``write`` stuck
at 1 and ``select_status`` stuck at 1, each in the clear of ``UNLOCK``. The
writes of 0xFFFFF7FF to ``STATUS`` and of 0x800 to ``MEM_SEL``, and a clear as
the last access before a loss, were added for them, and the run above used
the cases with these writes.

Not run: ``make eco-signoff-ci`` itself, whose command was run by hand as
above, sign-off's ``gatesim`` and planted faults, and the bench in the
four-state simulator on the patched RTL.
