# Small layout case of the own checks

set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(CASE_FOLDER)

# Read the kit's views at the fast corner, where hold is repaired
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x21.lef} {
  read_lef $platform/lef/$lef
}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_RVT_FF_nldm_*] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
read_verilog $::env(CASE_NETLIST)
link_design layout_case

# Put a chain of buffers between a clock port and some of its flops
set block [ord::get_db_block]
proc clock_chain {clock length prefix flops} {
  set block [ord::get_db_block]
  set net [$block findNet $clock]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master $prefix$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net$index]
    [$buffer findITerm Y] connect $net
  }
  foreach flop $flops {
    set pin [[$block findInst $flop] findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
}

# Delay the half clock by about the core clock's larger load, and skew the core clock where the variant asks
set half_flops {}
set skewed_flops {}
for {set index 0} {$index < 16} {incr index} {
  lappend half_flops c_reg$index
  lappend skewed_flops b_reg$index
}
clock_chain clk_half 1 half_delay $half_flops
if {$::env(CASE_SKEW_BUFFERS) > 0} {
  clock_chain clk_core $::env(CASE_SKEW_BUFFERS) core_delay $skewed_flops
}

# Floorplan, place and legalize
initialize_floorplan -die_area {0 0 40 40} -core_area {2 2 38 38} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $platform/setRC.tcl
place_pins -hor_layers M4 -ver_layers M5
place_macro -macro_name ram -location {4 4} -orientation R0
global_placement -density 0.5 -skip_io
detailed_placement

# Repair hold at the fast corner with the variant's margin
create_clock -name clk_core -period 500 [get_ports clk_core]
create_clock -name clk_half -period 1000 [get_ports clk_half]
set_clock_uncertainty -hold $::env(CASE_HOLD_PS) [all_clocks]
set_input_delay 0 -clock clk_core [get_ports {d_in* si se b_in}]
set_output_delay 0 -clock clk_half [get_ports {q_out* so b_out}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -max_buffer_percent 100
detailed_placement

# Write the layout, its netlist and its estimated wires
write_def $folder/layout.def
write_verilog $folder/layout.v
estimate_parasitics -placement -spef_file $folder/layout.spef
foreach corner {SS TT FF} {
  file copy -force $folder/layout.spef $folder/$corner.spef
}
