route-20 to route-23: hold repair in rounds, and nine spare clusters
====================================================================

Four runs of ``make layout`` at 8 threads tried the hold repair in rounds of
one pass each, after the tree and at global route, and then the nine spare
clusters of run ``spares-4``. The hold-buffer counts are the ``hold*`` cells of
the final DEF. None of these layouts was signed off.

=========== ============================================== ======== ====== ====== ======== ======== ========
Run         Sources                                        Buffers  Tree   Global ECO      Setup SS Hold FF
                                                           (final)  stage  route  (func,   (ps)     (ps)
                                                                                  shift)
=========== ============================================== ======== ====== ====== ======== ======== ========
route-19    ``c66c5a1``, one call after the tree           235      174    23     0, 115   +17.3    +2.8
route-20    ``ea7a32f``: rounds end on an unmoved worst    646      47     38     468, 55  +20.1    +8.6
route-21    draft: rounds judged on the total of misses    636      94     51     367, 86  +13.3    +8.7
route-22    ``9f2e5f4``: two idle rounds end, 9 clusters   594      95     71     324, 42  +21.3    +7.9
route-23    draft: one call after the tree again           569      266    17     0, 224   +20.9    +7.9
=========== ============================================== ======== ====== ====== ======== ======== ========

After the tree, the worst hold endpoints are register-port input paths
(``registers.port.in_wdata``) at about -14.5 ps, which a single pass does not
move. Rounds there stopped at once with 91 to 97 endpoints under the margin
(``repair_rounds: worst hold -14.39 ps after 2 rounds, 91 endpoints under the
margin``), and the routed ECO then mended them against extracted wires with
324 to 468 buffers. One call after the tree (route-23) left the global route
stage with 2 endpoints under the margin and took 17 buffers there. The routed
ECO's own single call in shift mode then padded every endpoint under its 5 ps
margin with 224 buffers, which run ``route-24`` answers with rounds there too.

Run ``route-22`` is the first with the nine clusters (216 spare cells). Its
placed layout passed the spare report, and its tree gave paths into the
``history`` registers 126.5 ps of setup slack, so the history lead stayed at
its limit of 50 ps.
