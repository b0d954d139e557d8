# Sign-off of dlsync

include = ["signoff/dlsync.limits.toml", "signoff/dlsync.common.toml"]
design = "design.json"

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

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Planted faults that the bench's strobe latency and throughput checks must catch: first as sign-off's bench
# sees them, then in the project's own run of the workload, which must print the check's own message
[[fault]]
patch = "tests/faults/strobe_latency.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/input_stall.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "strobe_latency_message"
patch = "tests/faults/strobe_latency.patch"
command = "make --no-print-directory build/verilator/workload.log"
says = "clk_core cycles after end guard line"

[[fault]]
name = "input_stall_message"
patch = "tests/faults/input_stall.patch"
command = "make --no-print-directory build/verilator/workload.log"
says = "below 983.04"
