bench-30: the bench, coverage and mutants of release 3.0 at both grades
=======================================================================

Run ``bench-30`` judged the RTL of release 3.0 in ``rtl/`` with the ten case
sets of ``tests/cases``, at 1,125 MHz and at 1,062.5 MHz, each with its own
output folder and three cores:

.. code-block:: sh

   make signoff-ci                 # signoff/dlsync.toml, lock,design,bench,coverage,mutants, commit 7437e8b
   make signoff-ci-1062            # signoff/dlsync_1062.toml, lock,design,bench, commit 384a593
   signoff run signoff/dlsync_1062.toml --only coverage,mutants -j 3 --out build/signoff/bench-30-1062
   signoff run signoff/dlsync.toml --only faults -j 3 --out build/signoff/faults-1125
   signoff run signoff/dlsync_1062.toml --only faults -j 3 --out build/signoff/faults-1062

The two commits differ only in the tool notes. Every check passed. The
sign-off runs at 1,125 MHz took 8 minutes, the coverage and mutants at
1,062.5 MHz 6 minutes, and the planted faults 1.8 and 1.5 minutes.

.. code-block:: text

   signoff 1.6d: dlsync (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 280 s
         note: all: set aside by rule, without proof, and redrawn: 14, 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: survivor 8 (all): rtl/dlsync_reset_sync.sv:21: core_reset.test_mode stuck at 0 at pin A of core_reset.mode_invert
         note: survivor 29 (all): rtl/dlsync_resampler.sv:525: resampler.partial_valid stuck at 1
         note: survivor 99 (control): rtl/dlsync_registers_core.sv:202: 'orphan | hold' stuck at 0 in 'orphan <= orphan | hold;', in the logic of registers.core.orphan
         note: survivor 101 (control): rtl/dlsync_registers_port.sv:84: '~hold & cross_req' stuck at 1 in '~hold & cross_req & done', in the logic of registers.port.finish
         note: survivor 105 (control): rtl/dlsync_registers_port.sv:98: registers.port.start stuck at 1 as the condition of 'if (start) begin', in the logic of registers.port.cross_we

   signoff 1.6d: dlsync-1062 (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 287 s

The notes of the mutants at 1,062.5 MHz name the same mutants. Release 2.3's
figures are those of run ``bench-23``.

============================== ======================== ======================== ========================
Figure                         Release 2.3              3.0 at 1,125 MHz         3.0 at 1,062.5 MHz
============================== ======================== ======================== ========================
lines covered                  98.669% (1,112 of 1,127) 98.669% (1,112 of 1,127) 98.669% (1,112 of 1,127)
branches covered               97.315% (435 of 447)     97.315% (435 of 447)     97.315% (435 of 447)
mutants caught, all modules    28 of 30 (93.3%)         28 of 30 (93.3%)         28 of 30 (93.3%)
mutants caught, control logic  17 of 20 (85%)           17 of 20 (85%)           17 of 20 (85%)
bench runs                     10                       10                       10
workload cycles                not recorded             35,961                   33,963
strobe latency, all runs       not recorded             25 to 26 cycles          25 to 26 cycles
sustained rate, workload       not recorded             983.04 Msample/s         983.04 Msample/s
all runs in Verilator          11.0 s                   7.6 s                    8.7 s
============================== ======================== ======================== ========================

The RTL is release 2.3's patched RTL with the new ``ID``, so the draw and its
survivors are those of release 2.3, and no mutant of the draw lies in the
logic of ``UNLOCK``. No case was added: the five survivors change no value at
a port against the specification (Dolina-DLSYNC testbench, Surviving mutants).

Every run printed the period that sign-off gave it, and the bench check's
clock item agreed:

.. code-block:: text

   [workload] clk_core 0.888889 ns: 7656 samples, 150 host ops, 0 resets, 6 strobes, 7802 transfers, flags 0, scan_mode from cycle 0
   [unlock] clk_core 0.888889 ns: 17051 samples, 183 host ops, 2 resets, 22 strobes, 23904 transfers, flags 0, scan_mode from cycle 0
   clock/clk_core | period_ns is 0.888889; the runs applied 0.8889 ns

   [workload] clk_core 0.941177 ns: 7656 samples, 150 host ops, 0 resets, 6 strobes, 7802 transfers, flags 0, scan_mode from cycle 0
   [unlock] clk_core 0.941177 ns: 17051 samples, 183 host ops, 2 resets, 22 strobes, 23904 transfers, flags 0, scan_mode from cycle 0
   clock/clk_core | period_ns is 0.941177; the runs applied 0.9412 ns

The other eight runs printed the same periods.

Planted faults
--------------

The faults check needs no layout, because each fault is judged by the bench
or by the project's own Verilator run of the workload. All four faults failed
at both grades as they must:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 106 s
         pass strobe_latency_message: the command exited with 2 and printed 'clk_core cycles after end guard line'
         pass input_stall_message: the command exited with 2 and printed 'below 983.04'
         pass input_stall: caught by bench:run/test=workload: BENCH FAIL [workload] east transfer 126: ...
         pass strobe_latency: caught by bench:run/test=workload: BENCH FAIL [workload] tim_strobe 0: latency 31 clk_core cycles after end guard line 4303 was presented, limit 30, ...

The input stall was also run by hand: ``tests/faults/input_stall.patch`` on a
copy of ``rtl/``, the bench built in Verilator as ``make bench-verilator``
builds it, and the workload run at ``+period_ns=0.888889``. It printed:

.. code-block:: text

   [workload] clk_core 0.888889 ns: 7656 samples, 150 host ops, 0 resets, 6 strobes, 7802 transfers, flags 0, scan_mode from cycle 0
   ERROR [workload] 15679.135 ns (clk_dfe cycle 3828): east transfer 126: got 0x0cb1f4730094fa23 ant 0 sym 0, expected 0x04e0fbeefb80fc84 ant 0 sym 0
   ERROR [workload] 15776.852 ns (clk_dfe cycle 3853): sustained rate 898.48 Msample/s below 983.04: 85 time samples over 93 input periods
   BENCH FAIL [workload] east transfer 126: got 0x0cb1f4730094fa23 ant 0 sym 0, expected 0x04e0fbeefb80fc84 ant 0 sym 0

At 1,062.5 MHz the same fault gave ``sustained rate 835.58 Msample/s below
983.04: 51 time samples over 60 input periods``, from east transfer 60 on.
The margin of the fast grade is smaller (4.58 cycles a sample against 4.32),
so a slower stall than five cycles would be seen only at 1,062.5 MHz.

Unknown outputs on the RTL
--------------------------

The unknown-output bench ``tests/xprop/xprop_tb.sv`` is meant for the final
netlist, which was not built. It was run once on ``rtl/`` in the four-state
simulator and printed ``xprop: STATUS reads 0x00000000 after 5 clk_reg
cycles, no bit unknown`` and ``xprop: PASS``. On a copy of ``rtl/`` that loads
an unknown into bit 11 of ``cross_rdata`` it printed ``xprop: FAIL unknown
bits in the STATUS read data: 11 (reg_rdata
00000000000000000000x00000000000)``. The bench names no ``ID`` value and reads
only ``STATUS``, so release 3.0 needs no change in it. It still runs
``clk_core`` at 941 ps.

The targets of ``make ci`` that need no layout were repeated on commit
``29897ea`` from the worktree, with an empty ``HOME`` and a fresh build folder,
and gave the same figures in 6 minutes.

Not run: sign-off's ``gatesim``, the scan shift bench and ``make xprop`` on a
netlist, ``make spare-faults`` (it needs the placed DEF and stops with
``spare_report: FAIL inputs: no file .../3_place.def``) and ``make
flow-place``.
