synth-4: release 3.1's RTL, and why synthesis runs at high effort
=================================================================

Run ``synth-4`` is four builds of ``make synth`` at 888.9 ps (``GRADE=1125``,
8 threads), each in a tree of its own. The summary lines of each build are
kept among the tool logs (``tools/logs/synth-4-synthesis.txt``).

=============================== =============== ========= ================ ===========
Build                           Effort          Cells     Area with SRAMs  Estimate
                                                          (um2)
=============================== =============== ========= ================ ===========
release 3.0's RTL (``f32eabd``) default         35,579    18,284.2         0 ps
the same with ``ID`` 0x444C_5306 default         35,388    18,273.5         +1 ps
release 3.1's RTL (``9e2cc36``) default         35,791    18,305.9         +12 ps
release 3.1's RTL (``735adf7``) high            34,841    18,232.7         +1 ps
=============================== =============== ========= ================ ===========

The first build is byte for byte run ``synth-3``'s netlist, so this machine
synthesizes as the one of release 3.0 did. Every build keeps the 9,157
registers and the 57 clock gates.

Diagnosis
---------

The register-port change is one gate input, and the ``ID`` change two constant
bits, yet the default effort moved the area by -10.7 um2 and +21.7 um2 against
release 3.0. Compared cell by cell with release 3.0's netlist, the third build
has 114.6 um2 more on SLVT and 67.5 um2 less on LVT, with the full adders and
the AO221 and AO32 cells of the arithmetic mapped again; its latest path
moved from the correlator's adder tree to the ``tim_timing`` output port. The
difference is the search landing elsewhere, not the change.

With the third build the utilization check reads 56.97% before spares (5,653.2
um2 of kit cells), and run ``route-27`` failed the target with the nine
clusters of release 3.0 at 57.05%. By the specification's rule 9.5 um2 would
be left for spares, two clusters, fewer than the eight units that each need
one.

Fix
---

Synthesis runs at high effort (``tools/synth.tcl``, commit ``735adf7``), which
also builds at the default effort and keeps the better of the two by its
estimate. The fourth build reads 5,579.9 um2 of kit cells, 56.75% before
spares, 51.5 um2 under release 3.0's netlist, and leaves 82.8 um2 below
57.00%, 27 clusters by the rule (run ``spares-5``). A layout of it with the
nine clusters of release 3.0 reached +15.8 ps setup at the slow corner and
+4.9 ps hold at the fast one in the flow's final report, against +13.6 and
+7.7 ps for the third build (run ``route-27``). Synthesis took about 2.5
minutes at 8 threads, against under a minute at the default effort.
