# Routed timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(DLSYNC_REPORTS)
set mode    $::env(DLSYNC_ECO_MODE)
file mkdir $reports

# Read the routed database in the mode's own constraints, timed against the built tree
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(DLSYNC_ECO_SDC)
source $::env(DLSYNC_FLOW_DIR)/spares_timing.tcl
set scan_enable [expr {$mode eq "shift" ? 1 : 0}]
set scan_mode   [expr {$mode eq "shift" ? 1 : 0}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires and annotate both corners, since the kit has one set of extraction rules
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Free scan_en and scan_mode for slews and loads, since the mode's constants on them hide their buffer trees
proc eco_free_test_ports {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc eco_hold_test_ports {} {
  set_case_analysis $::scan_enable [get_ports scan_en]
  set_case_analysis $::scan_mode [get_ports scan_mode]
}

# Count slew and load misses with the test ports free
proc eco_figures {} {
  set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  eco_free_test_ports
  lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  eco_hold_test_ports
  return $figures
}

proc eco_line {label figures} {
  format "%-7s %-8s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %d slew and %d load misses" \
    $::mode $label {*}$figures
}

# Time the routed database
eco_extract $results/5_route_eco_$mode.spef
set before [eco_figures]
lassign $before setup setup_total hold hold_total slews loads
set summary [open $reports/eco_$mode.txt w]
puts $summary [eco_line before $before]
puts "eco: [eco_line before $before]"

# Setup is repaired in the functional mode only; the shift clock is slow
set repair_setup [expr {$mode eq "func" && $setup < 0}]
if {!$repair_setup && $hold >= 0 && $slews == 0 && $loads == 0} {
  puts $summary "$mode: no violation, so the routed database is left as it is"
  close $summary
  puts "eco: $mode: no violation, routed database unchanged"
  exit 0
}

# Keep the routed database as it was
file copy -force $results/5_route.odb $results/5_route_before_eco_$mode.odb

# Clear the rows and track the nets that the repair touches
remove_fillers
global_route -start_incremental

# Repair slews and loads, setup in the functional mode, then hold at both corners, against the extracted
# wires of the nets that stay
if {$slews > 0 || $loads > 0} {
  eco_free_test_ports
  repair_design -slew_margin 10 -cap_margin 10
  eco_hold_test_ports
}
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$::env(DLSYNC_REPAIR_OPTIONS)
}
if {$hold < $::env(DLSYNC_ECO_HOLD_MARGIN)} {
  source $::env(DLSYNC_FLOW_DIR)/repair_rounds.tcl
  repair_hold_rounds repair_timing $::env(DLSYNC_ECO_HOLD_MARGIN)
}

# Legalize the new and resized cells, and route the touched nets again
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result
eco_extract $results/5_route_eco_$mode.spef
set after [eco_figures]
puts $summary [eco_line after $after]
close $summary
puts [exec cat $reports/eco_$mode.txt]

# Replace the routed database, so that the final stage runs again
write_db $results/5_route.odb
