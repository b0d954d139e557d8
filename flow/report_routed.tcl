# Final layout report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set reports $::env(DLSYNC_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Extract the routed wires and annotate each corner from the same rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_report.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_report.spef
}

set summary [open $reports/final_timing.txt w]
puts $summary "Final timing in the functional mode, extracted wires, in ps"
puts $summary [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
  puts $summary [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Read the SRAM input pins apart
source $::env(DLSYNC_FLOW_DIR)/sram_pin_slack.tcl
puts $summary [sram_pin_slack]

# Count the router's last violations
set violations 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $stream
  puts $summary "\nRouter violations left: $violations"
} else {
  puts $summary "\nRouter violations: no report at $drc_report"
}

# Measure cell area without fillers and taps, and utilization as cells, taps and macros over the core
set cell_area 0.0
set fixed_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isFiller]} {
    continue
  } elseif {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "Cells %d, cell area %.1f um2, utilization %.1f%%" $cells $cell_area \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]

# Check that scan_en reaches its pins through a buffer tree
set largest 0
set buffers 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set largest [expr {max($largest, $loads)}]
}
puts $summary "scan_en: $buffers buffers in its tree, at most $largest loads on one net"

# Report the worst slew on the scan_mode net and its buffers with the port free
unset_case_analysis [get_ports scan_mode]
set pins {}
set pending [list [[$block findBTerm scan_mode] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
puts $summary [format "scan_mode: %d pins on its net and buffers, worst slew %.1f ps" [llength $pins] $worst]
set_case_analysis 0 [get_ports scan_mode]
close $summary
puts [exec cat $reports/final_timing.txt]

# Report the clock tree on the routed wires
set ::env(DLSYNC_CLOCK_REPORT) $reports/clock_tree_final.txt
source $::env(DLSYNC_FLOW_DIR)/clock_report.tcl
