synth-5: release 3.2's RTL
==========================

Run ``synth-5`` is ``make synth`` at 888.9 ps (``GRADE=1125``, 8 threads) of
commit ``da86ddf``, the first step of runs ``route-29`` and ``route-30``. The
summary lines are kept among the tool logs
(``tools/logs/synth-5-synthesis.txt``).

============================== ================ ================
Figure                         Release 3.1      Release 3.2
                               (``synth-4``)    (``synth-5``)
============================== ================ ================
Build kept                     high effort      high effort
Cells                          34,841           34,795
Registers                      9,157            9,158
Clock gates from synthesis     57               65
Area with SRAMs (estimate)     18,232.7 um2     18,229.6 um2
Kit cells, utilization check   5,579.9 um2      5,574.7 um2
Before spares                  56.75%           56.73%
============================== ================ ================

The port gains one register (``dropped``) and a few gates. The high-effort
build stands, with the default's rated 0.4% worse. The eight clock gates that
release 3.1's netlist did not have clock 48 flops of the resampler's
``digits`` register, six each, where release 3.1 kept their hold
multiplexers. The RTL of the resampler did not change, so this is the search
landing elsewhere, as in run ``synth-4``.

With 5,574.7 um2 of kit cells the specification's rule leaves 88.0 um2 below
57.00%, 29 clusters (run ``spares-6``).
