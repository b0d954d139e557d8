# Sign-off of dlsync release 2.3, the metal-only change on the routed database of release 2.2

include = ["signoff/dlsync.limits.toml", "signoff/dlsync.common.toml"]
name = "dlsync-eco"
design = "eco/design.json"

# The change's results, and the patched copy of the sources
[vars]
results = "build/eco/flow/results/asap7/dlsync/base"
start = "build/flow/results/asap7/dlsync/base/6_final.def"
sources = "build/eco/src"

[files]
synth = "build/eco/synth/dlsync.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes, in the patched constraints
[[mode]]
name = "func"
sdc = ["$sources/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sources/constraints/shift.sdc"]

# Unused spare clusters, compared with their gates held open as in release 2.2. The gate of spare_02 is in use,
# with its enable tied high, and its flops are compared with the registers of the resynthesized RTL.
[[inserted]]
hold = { "spare_00_gate/ENA" = 1, "spare_01_gate/ENA" = 1, "spare_03_gate/ENA" = 1, "spare_04_gate/ENA" = 1, "spare_05_gate/ENA" = 1, "spare_06_gate/ENA" = 1, "spare_07_gate/ENA" = 1, "spare_08_gate/ENA" = 1, "spare_09_gate/ENA" = 1, "spare_10_gate/ENA" = 1, "spare_11_gate/ENA" = 1, "spare_12_gate/ENA" = 1, "spare_13_gate/ENA" = 1, "spare_14_gate/ENA" = 1, "spare_15_gate/ENA" = 1, "spare_16_gate/ENA" = 1 }
ports = []
stage = "layout"
reason = "spare cells added by the layout and not in use; their flops feed only scan inputs, and are compared with their gates held open"

# Every cell, place and filler of release 2.2, with its pins and outline. Only metal and via layers may change.
[frozen]
start = "$start"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Power targets at the workload, those of release 2.2
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.40

# Planted faults that the bench's strobe latency and throughput checks must catch, on the patched copy
[[fault]]
patch = "tests/faults/strobe_latency.patch"
build = "make eco-sources"
fails = "bench:run/test=workload,cases=cases"

[[fault]]
patch = "tests/faults/input_stall.patch"
build = "make eco-sources"
fails = "bench:run/test=workload,cases=cases"
