Verification of release 2.0
===========================

The testbench of release 1.1 judges release 2.0 unchanged. Its description,
``tb/README.rst``, belongs to that bench and names the mutants of the 1.1 draw.
This page gives what changed for release 2.0: the new draw's numbers for the
same survivors, and the new logic that the bench cannot see.

Mutants
-------

Sign-off draws its mutants from the RTL as synthesis reads it, so the new
registers of release 2.0 renumber the draw. The five mutants that survive are
the same mutations as in release 1.1, and the arguments of ``tb/README.rst``
hold for them as written. Run ``sources-2`` (``make signoff-ci`` on commit
``22715ce``, the RTL of release 2.0) caught 28 of 30 over all modules and 17 of
20 in control logic, as release 1.1 did, and covered 98.66% of the lines and
97.32% of the branches (release 1.1: 98.6% and 97.2%).

========== ========== ================================================= ==============
2.0 draw   1.1 draw   Change                                            Draw
========== ========== ================================================= ==============
8          8          ``core_reset.test_mode`` stuck at 0               all modules
29         30         ``resampler.partial_valid`` stuck at 1            all modules
99         100        ``orphan | hold`` stuck at 0                      control logic
101        102        ``~hold & cross_req`` stuck at 1                  control logic
105        106        ``registers.port.start`` stuck at 1               control logic
========== ========== ================================================= ==============

The line of ``partial_valid`` moved from 425 to 525 of
``rtl/dlsync_resampler.sv``. The reasoning on it does not depend on the line.

What the bench cannot see
-------------------------

The SRAM clock gates and the single read of the resampler save power and
change no value at any port. A fault that only clocks an SRAM on more edges, or
that makes the resampler refill its history more often than needed, therefore
passes every run of the bench:

- a clock gate whose enable is stuck at 1,
- the history's ``refill`` stuck at 1, or ``history_ok`` stuck at 0,
- the clear of ``history_ok`` on a restart or on a host write to the delay
  buffer left out. A restart empties the fill count, so no output is made for
  at least three samples and the next one refills anyway, and a host write to
  the delay buffer is refused while ``ENABLE`` is high.

None of these was drawn in run ``sources-2``. If a later draw lands on one, it
survives for this reason, and no case from the reference model can show it,
because the model has no notion of SRAM accesses.

The opposite faults do change values and are caught. A refill that never
happens, a history that does not shift, or a shift that skips the antenna
rotation fails all nine runs (probes on private copies of the RTL, not kept).

Two checks outside the bench cover the gates. The layout's own SRAM clock
check fails when an SRAM clock pin is not driven through its own gate, and
sign-off's power figures over the whole workload and over its steady window
show the SRAM clock power, which a gate stuck open or a refill on every sample
raises (see the integration notes for the figures).

Register clock gates from synthesis
-----------------------------------

Synthesis turns register enables into 65 clock gates (specification, Register
clock gates from synthesis). The RTL is unchanged, so the bench, its coverage
and its mutants are as before. The netlists run the bench in sign-off's
``gatesim`` check with the gates in place, the equivalence of the synthesized
and the placed netlist with the RTL passes on them with ``scan_en`` held at 0,
and sign-off's ``equiv`` check passes on the routed netlist (run
``signoff-10``).

In shift mode a gate must open by its test enable, which synthesis ties to 0
and the scan swap puts on ``scan_en``. The scan shift bench of the final
netlist does not catch a gate whose test enable stayed at 0: with the test
enable of ``clockgate$_1`` (the largest gate of ``clk_reg``) tied low, all 16
chains still shifted their pattern in that run. The gate's functional enable
comes from ``registers.port.in_req``, itself a flop of chain 14; why the gate
let the pattern through was not traced. This is a listed miss: ``make
own-checks-faults`` keeps the case ``scan_shift gate without test enable``,
and it fails there. The structural check of the layout covers it instead:
``make sram-clocks`` also fails when the test enable of any clock gate, of an
SRAM or of registers, does not come from ``scan_en`` through buffers, and
fails on a layout in which that gate's test enable is moved onto its own
enable net (case ``sram_clocks untest-gate`` of ``make own-checks-faults``).
