# Settings that every sign-off configuration of dlsync shares

# clk_half is clk_core divided by two and rises with it
related_clocks = [["clk_core", "clk_half"]]

# Port budgets in shift mode, equal to the functional ones
[[timing.port]]
name = "dfe_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "tim_*"
modes = ["shift"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "rst_*_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# SRAMs, simulated with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

# Scan is added after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_half_n", "rst_dfe_n", "rst_reg_n"]
reason = "outside pins, each synchronized in its own domain"

# West FIFO, clk_dfe to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["input_stage.write_gray[*"]
gated_by = ["input_stage.read_hold"]
reason = "Gray write pointer, cleared with the read side"

[[crossing]]
scheme = "qualified"
from = ["input_stage.gen_entry[*].data*", "input_stage.gen_entry[*].slot*"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["input_stage.write_request", "input_stage.write_ack", "input_stage.read_hold"]
reason = "reset handshake across the FIFO"

# Register port, clk_reg to clk_core and back
[[crossing]]
scheme = "synchroniser"
from = ["registers.port.cross_req", "registers.core.cross_done"]
gated_by = ["registers.core.core_reset_req", "registers.core.port_reset_req_synchronizer.stage2*",
            "registers.core.port_reset_ack_synchronizer.stage2*", "registers.port.port_reset_req",
            "registers.port.core_reset_req_synchronizer.stage2*", "registers.port.core_reset_ack_synchronizer.stage2*"]
reason = "four-phase request and completion levels, cleared while either side of the port is in reset"

[[crossing]]
scheme = "qualified"
from = ["registers.port.cross_we*", "registers.port.cross_addr*", "registers.port.cross_wdata*", "registers.core.cross_rdata*"]
reason = "access and read data, held while the synchronized request or completion is up"

[[crossing]]
scheme = "synchroniser"
from = ["registers.port.port_reset_req", "registers.port.core_reset_req_synchronizer.stage2*",
        "registers.core.core_reset_req", "registers.core.port_reset_req_synchronizer.stage2*"]
reason = "reset handshake across the register port"
