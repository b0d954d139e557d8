# clk_half root padding

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# clk_half's tree is much smaller than clk_core's, and the two are timed together, so clk_half gets buffers at
# its root until its mean register arrival at the slow corner lies within a few ps of clk_core's. Spare flops
# are left out: the stage's constraints, written before they were placed, keep their gates closed.
set reference_clock clk_core
set padded_clock    clk_half
set pad_cell        BUFx4_ASAP7_75t_L
set pad_window      8.0
set pad_limit       16

proc pad_clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match spare_* [get_property [get_property $pin instance] name]]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Find the net behind the clock port
set port [$block findBTerm $padded_clock]
set port_box [$port getBBox]
set port_place [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {[$port_box yMin] / double($dbu) - 3.0}]]

# Add one buffer at a time behind the port
set pads {}
set reference [pad_clock_mean $reference_clock]
set arrival [pad_clock_mean $padded_clock]
puts [format "clock_half: %s at %.1f ps, %s at %.1f ps before padding" $reference_clock $reference $padded_clock $arrival]
while {$reference - $arrival > $pad_window && [llength $pads] < $pad_limit} {
  set net [$port getNet]
  set pad [insert_buffer -buffer_cell $pad_cell -net [$net getName] -location $port_place \
    -buffer_name "${padded_clock}_pad" -net_name "${padded_clock}_padded"]
  lappend pads $pad
  estimate_parasitics -placement
  set reference [pad_clock_mean $reference_clock]
  set arrival [pad_clock_mean $padded_clock]
}
# Size the last pad so that the two means come nearest
if {[llength $pads] > 0} {
  set last [lindex $pads end]
  set choice ""
  foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                BUFx12_ASAP7_75t_L} {
    replace_cell $last $cell
    estimate_parasitics -placement
    set difference [expr {abs([pad_clock_mean $padded_clock] - [pad_clock_mean $reference_clock])}]
    if {$choice eq "" || $difference < [lindex $choice 0]} {
      set choice [list $difference $cell]
    }
  }
  replace_cell $last [lindex $choice 1]
  estimate_parasitics -placement
  set reference [pad_clock_mean $reference_clock]
  set arrival [pad_clock_mean $padded_clock]
}
puts [format "clock_half: %d pad buffers, %s at %.1f ps, %s at %.1f ps" [llength $pads] \
  $reference_clock $reference $padded_clock $arrival]

# Keep the pads out of later repairs
foreach pad $pads {
  set_dont_touch $pad
}
if {abs($reference - $arrival) > 25.0} {
  puts "clock_half: WARNING $padded_clock lies [format %.1f [expr {$reference - $arrival}]] ps from $reference_clock"
}
