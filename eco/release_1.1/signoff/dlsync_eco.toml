# Sign-off of dlsync release 1.1, the ECO on the routed 1.0 database

include = ["signoff/dlsync.limits.toml", "signoff/dlsync.common.toml"]
name = "dlsync-eco"
design = "eco/design.json"

# The ECO's results; the start is the routed 1.0 database
[vars]
results = "build/eco/flow/results/asap7/dlsync/base"
start = "build/flow/results/asap7/dlsync/base/6_final.def"

[files]
synth = "build/eco/synth/dlsync.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The ECO adds cells in free sites and moves no start cell
[frozen]
start = "$start"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]

# The ECO's own targets, from its diff (build/eco/flow/reports/asap7/dlsync/base/eco_release.txt): 29 new cells
# (16 scan output gates, 4 buffers of scan_mode, 9 gates for the ID register), no start cell removed, resized or
# moved, and 62 nets rerouted, exactly those that gained or lost a pin, since the others are held while it routes
[[goal]]
figure = "cells_added"
max = 29

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62

# Modes; the functional constraints are the patched copy, without bounds on the scan outputs
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench's planted faults, on the patched copy of the sources
[[fault]]
patch = "tests/faults/strobe_latency.patch"
build = "make eco-sources"
fails = "bench:run/test=workload,cases=cases"

[[fault]]
patch = "tests/faults/input_stall.patch"
build = "make eco-sources"
fails = "bench:run/test=workload,cases=cases"
