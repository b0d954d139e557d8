# Power of dlsync over the workload's steady window, at 1,062.5 MHz
#
# The bench prints the window that its throughput figure uses: the first to the last complete time sample at
# the east port, without the fill after reset and the drain. Run it with --only bench,placement,power,goals,
# since the limits also hold the bench's figures and the die area.

include = ["signoff/dlsync.limits.toml", "signoff/dlsync.common.toml"]
name = "dlsync-1062-steady"

design = "design_1062.json"

# The flow's results; -D results=FOLDER judges another build
[vars]
results = "build/flow/results/asap7/dlsync/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DLSYNC_CLK_CORE_PS = "941.1765" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# At least 30% below release 1.1 over the same window: 84.0 mW in run steady-1
[[goal]]
figure = "power_mw"
max = 58.8
