# Clock tree report

set report_name $::env(DLSYNC_CLOCK_REPORT)
file mkdir [file dirname $report_name]
set stream [open $report_name w]

# Collect each clock's register clock pins, with the SRAM clock pins under their own clock
set ::report_sram_pins [get_pins -of_objects [get_cells -quiet -filter "ref_name=~fakeram*" *] -filter "name==clk"]
proc report_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  foreach pin $::report_sram_pins {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $clock} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

puts $stream "Clock arrival at register and SRAM clock pins, in ps, from the clock port"
puts $stream "slow: late arrival at the slow corner, fast: early arrival at the fast corner\n"
puts $stream [format "%-9s %6s  %7s %7s %7s %6s  %7s %7s %7s %6s" clock sinks \
  "slow min" mean max skew "fast min" mean max skew]
set means {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set pins [report_sinks $clock]
  if {[llength $pins] == 0} {
    continue
  }
  set row [list $clock [llength $pins]]
  foreach property {arrival_max_rise arrival_min_rise} {
    set values [lmap pin $pins {get_property $pin $property}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend row $low $mean $high [expr {$high - $low}]
    dict set means $clock $property $mean
  }
  puts $stream [format "%-9s %6d  %7.1f %7.1f %7.1f %6.1f  %7.1f %7.1f %7.1f %6.1f" {*}$row]
}

# Compare the two core clocks
if {[dict exists $means clk_core] && [dict exists $means clk_half]} {
  puts $stream [format "\nclk_half minus clk_core, mean arrival: %.1f ps slow, %.1f ps fast" \
    [expr {[dict get $means clk_half arrival_max_rise] - [dict get $means clk_core arrival_max_rise]}] \
    [expr {[dict get $means clk_half arrival_min_rise] - [dict get $means clk_core arrival_min_rise]}]]
}

# List the SRAM advance over the mean flop arrival
puts $stream "\nSRAM clock advance over the mean flop arrival of clk_core, in ps"
set flop_pins [all_registers -clock clk_core -clock_pins -edge_triggered]
foreach property {arrival_max_rise arrival_min_rise} {
  set values [lmap pin $flop_pins {get_property $pin $property}]
  dict set means flops $property [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach pin $::report_sram_pins {
  puts $stream [format "%-50s %6.1f slow %6.1f fast" [get_full_name $pin] \
    [expr {[dict get $means flops arrival_max_rise] - [get_property $pin arrival_max_rise]}] \
    [expr {[dict get $means flops arrival_min_rise] - [get_property $pin arrival_min_rise]}]]
}
close $stream
puts [exec cat $report_name]
