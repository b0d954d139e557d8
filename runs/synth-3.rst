synth-3: release 3.0's RTL at 888.9 ps
======================================

Run ``synth-3`` is ``make synth`` of commit ``c66c5a1``: release 2.3's
``UNLOCK`` change in the RTL, ``ID`` 0x444C_5305, and the functional
constraints at the fast grade (``DLSYNC_CLK_CORE_PS`` 888.889, from
``GRADE=1125``). Synthesis took 7 s at 8 threads.

The synthesis summary lines are kept among the tool logs
(``tools/logs/synth-3-synthesis.txt``).

================================== ============== ============== ==============
Item                               release 2.2    release 2.3    synth-3
                                   (941.2 ps)     RTL (941.2 ps) (888.9 ps)
================================== ============== ============== ==============
Cells                              35,354         35,170         35,579
Registers                          9,155          9,157          9,157
Area with the SRAMs (um2)          18,265.9       18,249.4       18,284.2
Estimate at the period             +1 ps          +3 ps          0 ps
Kit cells by the utilization check 5,611.0 um2    not read       5,631.5 um2
================================== ============== ============== ==============

The release 2.3 column is the synthesis of the patched RTL that sign-off of
release 2.3 proved its layout against (run ``signoff-19``). The two new
registers and the gates of ``UNLOCK`` cost little; the faster clock grew the
netlist by 409 cells and 34.8 um2 of area against that synthesis, all of it
in sizing and adder structure, since no register was added.

With these 5,631.5 um2 the utilization check reads 56.90% before spares,
which leaves 31.2 um2 under 57.00%. Run ``spares-4`` derives the spare count
from it.
