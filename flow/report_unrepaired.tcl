# Failing setup paths before repair

# List each endpoint under the limit once, with its worst path's clocks and the cells along it
set limit [expr {[info exists ::env(DLSYNC_UNREPAIRED_LIMIT)] ? $::env(DLSYNC_UNREPAIRED_LIMIT) : 0.0}]
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
  -sort_by_slack]
set out [open $::env(DLSYNC_UNREPAIRED_REPORT) w]
puts $out "slack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint\tcells"
foreach path_end $path_ends {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set slash [string last / $pin]
    if {$slash > 0} {
      set cell [string range $pin 0 [expr {$slash - 1}]]
      if {[lindex $cells end] ne $cell} {
        lappend cells $cell
      }
    }
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  puts $out [join [list [format %.1f [expr {[$path_end slack] * 1e12}]] \
    [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [join $cells ,]] \t]
}
close $out
puts "unrepaired: [llength $path_ends] setup endpoints under $limit ps written to $::env(DLSYNC_UNREPAIRED_REPORT)"

# Read the SRAM input pins apart, failing or not
source $::env(DLSYNC_FLOW_DIR)/sram_pin_slack.tcl
puts "unrepaired: [sram_pin_slack]"

# Write the worst few in full
set full [file rootname $::env(DLSYNC_UNREPAIRED_REPORT)]_worst.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack \
  -fields {fanout cap slew input_pins} -format full_clock_expanded -digits 1 > $full
