# Functional mode of dlsync

source /opt/signoff/sdc.tcl

# The grade: clk_core's period in ps is the one variable of the timing, 888.889 at 1,125 MHz or 941.1765 at
# 1,062.5 MHz. The layout and each sign-off configuration set DLSYNC_CLK_CORE_PS, in the environment or as a
# Tcl variable. With neither set the constraints stop, so that no grade is taken by default.
if {[info exists ::env(DLSYNC_CLK_CORE_PS)]} {
  set clk_core_ps $::env(DLSYNC_CLK_CORE_PS)
} elseif {[info exists ::DLSYNC_CLK_CORE_PS]} {
  set clk_core_ps $::DLSYNC_CLK_CORE_PS
} else {
  error "func.sdc: set DLSYNC_CLK_CORE_PS to clk_core's period in ps (888.889 or 941.1765)"
}

# Define the core clock from the modem PLL
create_clock -name clk_core -period $clk_core_ps -waveform [list 0 [expr {$clk_core_ps / 2.0}]] [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]

# clk_half is clk_core divided by two in the clock controller and rises with it. Its period is exactly twice
# clk_core's and both waveforms start at 0, so every path between the two is timed as synchronous.
create_clock -name clk_half -period [expr {2.0 * $clk_core_ps}] -waveform [list 0 $clk_core_ps] [get_ports clk_half]
set_clock_uncertainty -setup 55 [get_clocks clk_half]

# Define the front-end and control fabric clocks, asynchronous to the core
create_clock -name clk_dfe -period 4069.010 [get_ports clk_dfe]
set_clock_uncertainty -setup 120 [get_clocks clk_dfe]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 120 [get_clocks clk_reg]

set_clock_uncertainty -hold 10 [all_clocks]

# Hold the test inputs, since functional mode never shifts and keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Time the spare flip-flops as clocked. Their gates' enables are tied low until a metal change ties them to a
# live signal, and the timer would take the tie as a constant that stops their clocks.
set spare_clocks [get_pins -quiet spare_*_gate/GCLK]
if {[llength $spare_clocks] > 0} {
  set_logic_dc $spare_clocks
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much as the kit's cells, because they have one Liberty view for every corner
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budget the west sample stream
set dfe_arrival [at_mean_arrival clk_dfe]
set_input_delay {*}$dfe_arrival -max 2000 [get_ports dfe_*]
set_input_delay {*}$dfe_arrival -min 0 [get_ports dfe_*]

# Budget the east resampled stream
set half_arrival [at_mean_arrival clk_half]
set_output_delay {*}$half_arrival -max 750 [get_ports fft_*]
set_output_delay {*}$half_arrival -min 0 [get_ports fft_*]

# Budget the north timing result
set core_arrival [at_mean_arrival clk_core]
set_output_delay {*}$core_arrival -max 420 [get_ports tim_*]
set_output_delay {*}$core_arrival -min 0 [get_ports tim_*]

# Budget the north register port
set reg_arrival [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 1600 $register_inputs
set_input_delay {*}$reg_arrival -min 0 $register_inputs
set_output_delay {*}$reg_arrival -max 1600 $register_outputs
set_output_delay {*}$reg_arrival -min 0 $register_outputs

# Resets are asynchronous, and each enters its own two-stage synchronizer. The input delays only name the
# receiving clock, and the bound keeps the port to the first stage within one core period.
set_input_delay {*}$core_arrival 0 [get_ports rst_core_n]
set_input_delay {*}$half_arrival 0 [get_ports rst_half_n]
set_input_delay {*}$dfe_arrival 0 [get_ports rst_dfe_n]
set_input_delay {*}$reg_arrival 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $clk_core_ps -from [get_ports rst_*_n]
# The synchronizer absorbs any arrival, so a reset pin has no hold requirement
set_false_path -hold -from [get_ports rst_*_n]

# The Gray write pointer and the write side's reset handshake cross from clk_dfe into two-stage synchronizers
# on clk_core. The bound keeps the bits of the pointer within one core period of each other.
set dfe_to_core_sync [get_cells {input_stage?write_gray_sync?stage1* input_stage?write_request_sync?stage1* input_stage?write_ack_sync?stage1*}]
set_max_delay -ignore_clock_latency $clk_core_ps -from [get_clocks clk_dfe] -to $dfe_to_core_sync
# Synchronized crossings have no hold requirement
set_false_path -hold -from [get_clocks clk_dfe] -to $dfe_to_core_sync

# A FIFO word is read on clk_core no earlier than two core cycles after its Gray pointer reaches the
# synchronizer, so a bound of one core period keeps the word settled when it is read
set fifo_words [get_cells {input_stage?word_data* input_stage?word_slot*}]
set_max_delay -ignore_clock_latency $clk_core_ps -from [get_clocks clk_dfe] -to $fifo_words
# The word is stable while the read side takes it, so it has no hold requirement
set_false_path -hold -from [get_clocks clk_dfe] -to $fifo_words

# The read side's reset handshake crosses from clk_core into a two-stage synchronizer on clk_dfe
set core_to_dfe_sync [get_cells input_stage?read_hold_sync?stage1*]
set_max_delay -ignore_clock_latency $clk_core_ps -from [get_clocks clk_core] -to $core_to_dfe_sync
# Synchronized crossings have no hold requirement
set_false_path -hold -from [get_clocks clk_core] -to $core_to_dfe_sync

# The request level and the port's reset handshake cross from clk_reg into two-stage synchronizers on clk_core
set reg_to_core_sync [get_cells registers?core?*_synchronizer?stage1*]
set_max_delay -ignore_clock_latency $clk_core_ps -from [get_clocks clk_reg] -to $reg_to_core_sync
# Synchronized crossings have no hold requirement
set_false_path -hold -from [get_clocks clk_reg] -to $reg_to_core_sync

# Write enable, address and data are held on clk_reg from before the request rises until the acknowledge, and
# the core takes them after the synchronized request
set reg_to_core_words [get_cells registers?core?access_*]
set_max_delay -ignore_clock_latency $clk_core_ps -from [get_clocks clk_reg] -to $reg_to_core_words
# The words are stable while the core takes them, so they have no hold requirement
set_false_path -hold -from [get_clocks clk_reg] -to $reg_to_core_words

# Completion and the core's reset handshake cross from clk_core into two-stage synchronizers on clk_reg
set core_to_reg_sync [get_cells registers?port?*_synchronizer?stage1*]
set_max_delay -ignore_clock_latency $clk_core_ps -from [get_clocks clk_core] -to $core_to_reg_sync
# Synchronized crossings have no hold requirement
set_false_path -hold -from [get_clocks clk_core] -to $core_to_reg_sync

# The read data is held on clk_core from before completion rises, and the port takes it after the synchronized
# completion
set core_to_reg_words [get_cells registers?port?reg_rdata*]
set_max_delay -ignore_clock_latency $clk_core_ps -from [get_clocks clk_core] -to $core_to_reg_words
# The read data is stable while the port takes it, so it has no hold requirement
set_false_path -hold -from [get_clocks clk_core] -to $core_to_reg_words

# Bound the scan chains once the flow has swapped and stitched the flops, since a synthesized netlist has none
if {[llength [get_pins -quiet */SI]] > 0} {
  # Scan ports carry no data while scan_en is 0. The input delay only names a clock, and the bounds keep the
  # ports out of the way of the functional paths.
  set_input_delay {*}$core_arrival 0 [get_ports scan_in*]
  set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_in*]
  # A scan input has no hold requirement in this mode
  set_false_path -hold -from [get_ports scan_in*]
  # A scan output is 0 in this mode, gated by scan_mode at the end of its chain, so it has no path to bound

  # A lockup latch joins two clock domains in a chain. The join carries no data while scan_en is 0, and between
  # asynchronous clocks it has no common edge, so the path out of the latch is only bounded here and timed in
  # shift mode.
  set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockup_outputs] > 0} {
    set_max_delay -ignore_clock_latency $clk_core_ps -through $lockup_outputs
    # Timed for hold in shift mode
    set_false_path -hold -through $lockup_outputs
  }
}
