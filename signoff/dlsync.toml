# Sign-off of dlsync

include = ["signoff/dlsync.limits.toml", "signoff/dlsync.common.toml"]

# Power targets at the workload: the whole block (release 2.0), and the logic without the SRAMs, spares included
# (release 2.2)
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.40

# Pins, SRAM places and outline of release 1.1, written from the tables that the flow places them by
[frozen]
start = "build/pins/release_1.1.def"
keep = ["pins", "pin_order", "outline", "placement"]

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
