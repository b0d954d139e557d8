# Clock insertion and skew by domain

source [file join [file dirname [info script]] load_layout.tcl]

if {[catch {load_layout clock_report} message]} {
  puts "clock_report: FAIL cannot load the layout: $message"
  exit 2
}
set corner $::env(CHECK_CORNER)

# Collect the SRAM clock pins, which are sinks of the tree but no registers to the timer
set sram_pins {}
foreach inst [get_cells -quiet *] {
  if {[string match fakeram* [get_property $inst ref_name]]} {
    set pin [get_pins -quiet "[get_full_name $inst]/clk"]
    if {[llength $pin] != 1} {
      puts "clock_report: FAIL SRAM [get_full_name $inst] has no pin clk"
      exit 2
    }
    lappend sram_pins $pin
  }
}
puts "clock_report: [llength $sram_pins] SRAM clock pins"

# Take each sink's latency as the mean of its early and late rising arrival, so that the derates cancel
proc sink_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set status 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  set srams 0
  foreach pin $sram_pins {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $name] >= 0} {
      lappend sinks $pin
      incr srams
    }
  }
  if {[llength $sinks] == 0} {
    puts "clock_report: FAIL clock $name reaches no sink"
    set status 2
    continue
  }

  set latencies {}
  set missing {}
  foreach pin $sinks {
    set latency [sink_latency $pin]
    if {$latency eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend latencies [list $latency [get_full_name $pin]]
    }
  }
  if {[llength $missing] > 0} {
    puts "clock_report: FAIL clock $name has no arrival at [llength $missing] sinks, such as [lindex $missing 0]"
    set status 2
    continue
  }

  set sorted [lsort -real -index 0 $latencies]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set total 0.0
  foreach entry $latencies {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $latencies]}]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock_report: corner %s clock %s %d sinks (%d SRAMs), latency %.1f to %.1f ps, mean %.1f, skew %.1f" \
    $corner $name [llength $sinks] $srams [lindex $earliest 0] [lindex $latest 0] $mean $skew]
  puts "clock_report:   earliest [lindex $earliest 1], latest [lindex $latest 1]"

  # Give the spread of the registers alone too, so that an SRAM clocked apart shows
  set sram_names [lmap pin $sram_pins {get_full_name $pin}]
  set registers [lmap entry $sorted {expr {[lindex $entry 1] in $sram_names ? [continue] : $entry}}]
  if {$srams > 0 && [llength $registers] > 0} {
    puts [format "clock_report:   registers alone: latency %.1f to %.1f ps, skew %.1f" [lindex $registers 0 0] \
      [lindex $registers end 0] [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]]
  }
  puts [format "CLOCK corner=%s clock=%s sinks=%d srams=%d min_ps=%.2f mean_ps=%.2f max_ps=%.2f skew_ps=%.2f" \
    $corner $name [llength $sinks] $srams [lindex $earliest 0] $mean [lindex $latest 0] $skew]
}
exit $status
