# Scan shift mode of dlsync

source /opt/signoff/sdc.tcl

# The tester drives every clock port from one source at 100 MHz. The four clocks share period and waveform,
# so every path between them is timed as synchronous.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
create_clock -name clk_half -period 10000 -waveform {0 5000} [get_ports clk_half]
set_clock_uncertainty -setup 55 [get_clocks clk_half]
create_clock -name clk_dfe -period 10000 -waveform {0 5000} [get_ports clk_dfe]
set_clock_uncertainty -setup 120 [get_clocks clk_dfe]
create_clock -name clk_reg -period 10000 -waveform {0 5000} [get_ports clk_reg]
set_clock_uncertainty -setup 120 [get_clocks clk_reg]

set_clock_uncertainty -hold 10 [all_clocks]

# Shift through the chains, with the reset synchronizers bypassed for the whole test
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Resets come from the tester in step with the shift clock, since scan_mode takes them past their synchronizers
set_input_delay {*}$core_arrival -max 2000 [get_ports rst_core_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_core_n]
set_input_delay {*}$half_arrival -max 2000 [get_ports rst_half_n]
set_input_delay {*}$half_arrival -min 0 [get_ports rst_half_n]
set_input_delay {*}$dfe_arrival -max 2000 [get_ports rst_dfe_n]
set_input_delay {*}$dfe_arrival -min 0 [get_ports rst_dfe_n]
set_input_delay {*}$reg_arrival -max 2000 [get_ports rst_reg_n]
set_input_delay {*}$reg_arrival -min 0 [get_ports rst_reg_n]

# Budget the scan chains
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# The functional crossings between asynchronous clocks end on D pins, which scan_en holds unselected. Their
# setup is met at this period, and their hold is met by design only in functional mode.
set crossing_ends [get_cells {input_stage?write_gray_sync?stage1* input_stage?write_request_sync?stage1*
  input_stage?write_ack_sync?stage1* input_stage?word_data* input_stage?word_slot* registers?core?*_synchronizer?stage1*
  registers?core?access_*}]
set_false_path -hold -from [get_clocks {clk_dfe clk_reg}] -to $crossing_ends
# Same reason, for the crossings into clk_dfe and clk_reg
set crossing_ends_slow [get_cells {input_stage?read_hold_sync?stage1* registers?port?*_synchronizer?stage1*
  registers?port?reg_rdata*}]
set_false_path -hold -from [get_clocks clk_core] -to $crossing_ends_slow
