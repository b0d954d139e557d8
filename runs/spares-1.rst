spares-1: how the timer sees a spare gate with its enable tied low
==================================================================

Run ``spares-1`` ran sign-off's early check (``signoff run --early``, both
modes) on the first placed layout with spare clusters, and on copies of its
DEF and constraints that change only how the spare gates' enables and
outputs are seen. That layout had 19 clusters of a first plan, which
commit ``73d2a08`` replaced with 17 to keep the utilization in its
tolerance. Its enables were tied to TIELO and its constraints were those of
release 2.1.

With the enable tied to the cluster's TIELO cell, as the plan has it, the
timer takes the tie as a constant that holds each spare gate closed, in
both modes. The spare flops then have no clock, and every scan input that
follows one in a chain is unconstrained:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 23 endpoints are unconstrained: control.fraction.den3[27]$_DFF_P_/SI, ...
         fail endpoints/shift: 23 endpoints are unconstrained: control.fraction.den3[27]$_DFF_P_/SI, ...

============================================================== ============ ==========
Variant                                                        constrained  exceptions
============================================================== ============ ==========
enable on TIELO (the plan)                                     fail (23)    pass
enable on a live net (``rst_core_n``), a probe only            pass         pass
enable on the cluster's TIEHI                                  pass         pass
enable on TIELO, ``set_logic_dc`` on the enable                fail (19)    pass
enable on TIELO, ``set_logic_dc`` and a false path on enable   fail (19)    fail (2)
enable on TIELO, ``set_logic_dc`` on the gate's output (kept)  pass         pass
============================================================== ============ ==========

With the enable taken as unknown the flops are clocked, but each enable
becomes an unconstrained gating check, and a false path to it matches no
path. The kept variant leaves the enable tied low, so the spare flops draw
no clock power in functional mode, and has the constraints of both modes take
each spare gate's output as unknown, so the timer clocks and times the spare
flops like any other sink. The router's own timer still held the gates
closed with that constraint, so the flow also takes the enables as unknown
after each read of the constraints (``flow/spares_timing.tcl``).

Not checked
-----------

Only the early check ran on these variants. Slack, the clock tree and power
with the kept variant are judged on the routed layout.
