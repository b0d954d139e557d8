steady-1: release 1.1's power over the workload's steady window
===============================================================

Run ``steady-1`` measured release 1.1's power over the steady window of the
bench's workload, the interval that the throughput figure uses, as the base of
release 2.0's power target there. It ran sign-off's power check alone on the
build of run ``signoff-7`` (release 1.1, commit ``c8cc43f``, the ECO database),
from a checkout of that commit with a configuration that includes
``signoff/dlsync_eco.toml`` and adds the window:

.. code-block:: text

   [power]
   from_ns = "steady_start_ns"
   to_ns = "steady_end_ns"

   signoff run signoff/dlsync_eco_steady.toml --only power --out steady-1 -j 4

The bench printed the window as 15,392.9 to 31,261.2 ns of the 32,061 ns run.
Sign-off's notes say that the activity comes from a run without cell delays, so
glitch power is left out, and that the SRAMs' power is what their Liberty and
the limits' assumed figures state. Every figure below is an estimate.

``scripts/power_split.py`` splits sign-off's figures. It reads the power
check's ``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``
and the macros' Liberty in the same folder, and fails when any of them is
missing or a line is not understood (seen on a folder without
``report.json``).

================================= ===================== =====================
Part                              whole run (signoff-7)  steady window
================================= ===================== =====================
total (sign-off ``power_mw``)     78.54 mW               84.00 mW
SRAM clock pins                   31.44                  31.44
SRAM other (pins, leakage)        1.61                   1.80
SRAM figure assumed by the limits 35.00                  35.00
logic                             10.50                  15.77
of it sequential                  4.60                   6.18
of it combinational               3.56                   6.90
of it clock tree                  2.34                   2.69
================================= ===================== =====================

Every SRAM's clock pin toggles on every ``clk_core`` edge in release 1.1
(100.00% of edges for all eleven), so its clock takes 2.858 mW whatever the
SRAM does. Release 2.0's target over this window is therefore at most
0.70 x 84.0 = 58.8 mW, the goal of ``signoff/dlsync_steady.toml``.
