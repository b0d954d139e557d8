views-2: scan_en timed in the shift views, plain delivered constraints
======================================================================

Run ``views-2`` was ``make views`` and ``make views-sdc-faults`` on the routed
1.0 layout of run ``signoff-6`` with that run's sign-off parasitics, with the
view scripts of commit ``47c49ff``. The same scripts built the views of the
release 1.1 database (``make eco-views``, runs ``eco-3`` and ``signoff-7``).

Before it, the shift models held ``scan_en`` and ``scan_mode`` at 1, so a top
could not time the switch between shift and capture, and the delivered
functional constraints kept one Tcl ``if``. The delivered shift constraints
now keep ``scan_mode`` at 1 and give ``scan_en`` an input delay against each
clock (``-max 7000``, ``-min 100`` ps from that clock's reference pin, with the
other clocks false through ``scan_en``). Both delivered files are written as
plain SDC, with every variable spelt out and each ``if`` decided on the routed
block.

.. code-block:: text

   liberty shift SS scan_en has setup and hold arcs to clk_core, clk_half, clk_dfe, clk_reg
   views: shift SS scan_en setup 1842.0 ps ... to control.lock_sum[37]$_DFF_P_/SE
   views: shift SS scan_en hold 32.3 ps ... to correlator.window[0][107][0]$_DFF_P_/SE

Both files read back in a plain ``sta`` session with no warning, error,
variable, Tcl command or missing clock, and ``make views-sdc-faults`` saw the
read-back fail on each of nine planted faults (the four of release 1.0, a Tcl
``if``, a variable, ``scan_en`` held at 1 in either file, and one clock's
``scan_en`` budget left out). The reworked read-back also fails on the
functional constraints as release 1.0 delivered them.

The functional model sessions printed a hold WNS of -1.6, -3.9 and -2.8 ps at
SS, TT and FF. All three are one path, from ``reg_wdata[11]`` to
``registers.port.in_wdata[11]``, which loses only because the sessions leave
the inputs undriven. Driven by the constraints' ``BUFx2``, the same sessions
give +25.0, +15.2 and +8.1 ps, sign-off's figures to within 0.1 ps. The
integration notes (Hold in the model sessions) give the terms of the path, why
TT is worse than FF, and the hold that a top with ideal drivers must give.
Every functional Liberty file came out byte for byte as before. The shift
files gained the ``scan_en`` arcs, and their other figures are unchanged.

Left open: the shift constraints keep the asynchronous crossings false, so
their hold is not timed in a capture cycle.
