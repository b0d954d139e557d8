# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(DLSYNC_REPORTS)
file mkdir $reports
set corner slow

# Summarize setup by capturing clock at the slow corner; slacks come in seconds
set summary [open $reports/placed_timing.txt w]
puts $summary "Placed setup timing, corner $corner, clocks ideal, wires estimated from placement"
puts $summary "Derates and uncertainty as the constraints set them\n"
puts $summary [format "%-10s %10s %12s %8s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -corner $corner -to [get_clocks $clock] \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $summary [format "%-10s %10s %12s %8s" $clock none - -]
    continue
  }
  puts $summary [format "%-10s %10.1f %12.1f %8d" $clock $worst $total $failing]
}

# List the worst endpoints of each clock, over all its path groups
foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
  puts $summary "\nWorst endpoints captured by $clock"
  puts $summary [format "%10s  %-60s %s" "slack (ps)" endpoint startpoint]
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -corner $corner -to [get_clocks $clock] \
                      -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [expr {[$path_end slack] * 1e12}] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts $summary [format "%10.1f  %-60s %s" {*}$row]
  }
}
close $summary
puts [exec cat $reports/placed_timing.txt]

# Count the cells of each threshold voltage
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set summary [open $reports/placed_timing.txt a]
puts $summary "\nThreshold voltages of the placed cells"
foreach flavour {L R SL} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $summary [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary

# Write the worst paths in full
report_checks -path_delay max -corner $corner -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/placed_paths.txt
report_tns -digits 1
report_wns -digits 1

# Write the placed layout for the picture and the early sign-off run
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
