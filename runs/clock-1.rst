clock-1: the history branch of the resampler's clock
=====================================================

Run ``clock-1`` reran the clock-tree stage and global route of release 2.1
(commit ``313940c``) from its own placement, at 4 threads, once with the
release's scripts and once for each change to the history branch. Each
variant has its own build folder under ``/var/cache/dlsync/h6``. The base
run gave release 2.1's tree stage to the last digit (38 failing endpoints
before repair, 13,737 cells resized, 165 hold buffers).

Cause
-----

In release 2.1 the history registers are not late in the mean. Their late
arrival at SS is 344.6 ps against 348.4 ps at ``partial_i`` and 347.6 ps at
``partial_q``. The 40 ps that the worst path shows is the derate of 5% on
each side over the tree below ``clkbuf_2_0__f_clk_core``, where the two
branches part, and 21.8 ps of it is credited back as common path:

.. code-block:: text

   base, worst history path before repair (SS)
   resampler.history_gate.gate/CLK      231.3   behind a delay buffer that drives the gate alone
   resampler.history[1][15]$_DFF_P_/CLK 342.4   late
   resampler.partial_q[16]$_DFF_P_/CLK  302.8   early, after the edge
   clock reconvergence pessimism         21.8
   slack                                -19.9

The paths into the history registers keep 173 ps of setup slack, and the
scan hold paths out of them 16 ps at FF. So the history branch can lead.
The tree builder lines ``history_gate`` up with the ungated flops through a
buffer that drives the gate alone. ``flow/clock_history.tcl`` now hangs the
gate above such buffers after the tree, within a lead of 50 ps at SS, so the
branch leads by about 35 ps.

Results
-------

Arrival is the mean late arrival at SS of ``history`` against ``partial_i``
and ``partial_q``. The failing paths are those before the tree stage's
repair. Hold buffers and slack (setup, hold) are given after the repair of
each stage.

.. list-table::
   :header-rows: 1

   * - Variant (folder)
     - Arrival (ps)
     - Failing before repair: count, worst (ps)
     - Tree stage: SLVT, resized, hold buffers, slack (ps)
     - Global route: worst before repair, SLVT, resized, hold buffers, slack (ps)
   * - release 2.1 (``base``)
     - 344.6 / 348.4 / 347.6
     - history to products 11, -19.9; ``partial_q`` to ``out_q`` 15, -9.2;
       correlator 5, -37.2; control 7, -11.3
     - 6.37%, 13,737, 165, +18.0 / +8.3
     - +9.6, 19.54%, 7,576, 179, +40.1 / +9.1
   * - history gate above its delay buffer (``a1``, kept)
     - 318.1 / 353.8 / 353.1
     - history to products 0; ``partial_q`` to ``out_q`` 15, -9.2;
       correlator 5, -37.2; control 7, -11.3
     - 5.66%, 22,257, 163, +17.3 / +8.3
     - -0.1, 19.49%, 8,324, 195, +27.0 / +9.0
   * - history gate split by place into 8 gates of 64 registers (``a2``)
     - 348.2 / 346.7 / 347.1
     - history to products 2, -9.0; control 9, -29.3
     - 8.55%, 6,768, 233, +25.6 / +8.3
     - +20.8, 8.49%, 0, 308, +20.8 / +8.2
   * - split and lead together (``a3``)
     - 342.4 / 344.3 / 345.9
     - history to products 2, -8.8; control 9, -29.3
     - 12.06%, 29, 231, +22.7 / +8.1
     - +14.1, 11.96%, 0, 338, +14.1 / +8.3

The repair at global route sets the SLVT share. Whenever one endpoint lies
under the slack that it aims to keep (between 9.6 and 14.1 ps by these
runs), it sizes every cell for slack and area,
and moved 5,328 (base) and 5,565 (``a1``) cells to SLVT, of which 52 and 10
lie on the endpoints under 15 ps. Those endpoints are in the correlator and
the control unit, never in the resampler. So the lead alone leaves the share
at 19.49%. The split reaches 8.49% only because its rebuilt tree left no
endpoint under that aim at global route. It also rebuilt the other trees
(``clk_reg`` skew 4.3 to 10.4 ps, mean arrival 18 ps earlier), and cost 197
more hold buffers over both stages, so it was not kept. The same global route
with the repair limited to the cells of failing paths (folders ``d0`` on the
base tree and ``d1`` on ``a1``'s) changed 6 and 5 cells, and gave 6.35% and
5.64% SLVT, +12.4 and +15.3 ps of setup, and 181 and 197 hold buffers.

Not checked
-----------

No variant was routed in detail or signed off, so the logic power of each is
unknown. The tree stage's repair also varies widely between variants (29 to
22,257 cells resized) for small changes to the tree.
