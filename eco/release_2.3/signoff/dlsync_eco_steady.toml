# Power of dlsync release 2.3 over the workload's steady window
#
# As signoff/dlsync_steady.toml, on the changed database and the patched sources. Run it with
# --only bench,placement,power,goals.

include = ["signoff/dlsync.limits.toml", "signoff/dlsync.common.toml"]
name = "dlsync-eco-steady"
design = "eco/design.json"

[vars]
results = "build/eco/flow/results/asap7/dlsync/base"
sources = "build/eco/src"

[files]
synth = "build/eco/synth/dlsync.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["$sources/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sources/constraints/shift.sdc"]

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# At least 30% below release 1.1 over the same window: 84.0 mW in run steady-1
[[goal]]
figure = "power_mw"
max = 58.8
