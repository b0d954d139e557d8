# Sign-off of dlsync at the fast grade, clk_core at 1,125 MHz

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
vars = { DLSYNC_CLK_CORE_PS = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Spare clusters, placed by the layout. Each spare flop drives only a scan input, which scan_en = 0 leaves unread,
# so no output or register depends on it. With its gate closed it keeps a free value that matches no register of
# the synthesized netlist, and equiv leaves its next state undecided (run spares-2). Held open, each spare flop
# loads its tied-low D and is constant, and the gate drives nothing but its cluster's two flops.
[[inserted]]
hold = { "spare_*_gate/ENA" = 1 }
ports = []
stage = "layout"
reason = "spare cells added by the layout; their flops feed only scan inputs, and are compared with their gates held open"


# The grade: clk_core at 1,125 MHz
[[goal]]
figure = "period_ns"
max = 0.888889

# Power targets at the workload: the whole block (release 2.0), and the logic without the SRAMs, spares included
# (release 3.0)
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.0

# Pins and outline of release 1.1, written from the tables that the flow places them by. The SRAMs may move.
[frozen]
start = "build/pins/release_1.1.def"
keep = ["pins", "pin_order", "outline"]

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
