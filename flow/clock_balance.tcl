# clk_half root balance on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(DLSYNC_REPORTS)
file mkdir $reports

# The pads that the clock tree stage put at clk_half's root are chosen on placement estimates, and the routed
# wires move the two trees apart by 10 to 20 ps. Here pads are taken out, added or resized until the two mean
# insertion delays lie within a window at both corners. The window is about half the 12.5 ps that the layout
# aims at, and leaves the rest for the few ps by which this session's timing differs from the clock report's.
set reference_clock clk_core
set padded_clock    clk_half
set pad_cell        BUFx4_ASAP7_75t_L
set pad_cells       {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                     BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_window  6.0
set balance_rounds  3

# Read the routed database in the functional constraints, timed against the built tree
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(DLSYNC_SDC)
source $::env(DLSYNC_FLOW_DIR)/spares_timing.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the derates off, so that the late arrival at the slow corner and the early one at the fast corner are
# each that corner's own insertion delay, as the clock report's mean of early and late arrival is
unset_timing_derate

proc balance_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/5_route_balance.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/5_route_balance.spef
  }
}

# Register and SRAM clock pins of a clock, each once
proc balance_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~fakeram*" *] -filter "name==clk"] {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  dict values $sinks
}

proc balance_mean {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  expr {$total / [llength $pins]}
}

# clk_half minus clk_core at the slow and the fast corner
proc balance_differences {pins} {
  list [expr {[balance_mean $pins arrival_max_rise] - [lindex $::reference_means 0]}] \
    [expr {[balance_mean $pins arrival_min_rise] - [lindex $::reference_means 1]}]
}

proc balance_cost {differences} {
  tcl::mathfunc::max {*}[lmap difference $differences {expr {abs($difference)}}]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_balance: [$inst getName] has no output"
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock_balance: [$inst getName] has no input"
}

proc balance_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The pads in order from the clock port
proc balance_chain {} {
  set chain {}
  set net [[$::block findBTerm $::padded_clock] getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "${::padded_clock}_pad*" [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $next in $chain} {
      break
    }
    lappend chain $next
    set net [[balance_output $next] getNet]
  }
  return $chain
}

# Whole pads to take out, or to add where negative, from the mean delay of a pad that drives another pad
proc balance_pad_count {chain differences} {
  if {[llength $chain] == 0} {
    return [expr {[lindex $differences 0] < -$::balance_window ? -1 : 0}]
  }
  if {[llength $chain] == 1} {
    set start [balance_pin [balance_input [lindex $chain 0]]]
  } else {
    set start [balance_pin [balance_output [lindex $chain 0]]]
  }
  set end [balance_pin [balance_output [lindex $chain end]]]
  set stages [expr {max(1, [llength $chain] - 1)}]
  set stage [list [expr {([get_property $end arrival_max_rise] - [get_property $start arrival_max_rise]) / $stages}] \
    [expr {([get_property $end arrival_min_rise] - [get_property $start arrival_min_rise]) / $stages}]]
  set best 0
  set best_cost [balance_cost $differences]
  for {set count -2} {$count <= max(1, [llength $chain] - 1)} {incr count} {
    set cost [balance_cost [lmap difference $differences delay $stage {expr {$difference - $count * $delay}}]]
    if {$cost < $best_cost - 0.5} {
      set best $count
      set best_cost $cost
    }
  }
  return $best
}

# Resize one pad at a time, each time the change that brings the two clocks nearest, timed on the extracted wires
proc balance_sizes {chain} {
  set pins [balance_sinks $::padded_clock]
  set best [balance_cost [balance_differences $pins]]
  set changes {}
  for {set step 0} {$step < [llength $chain] && $best > $::balance_window} {incr step} {
    set choice ""
    foreach inst $chain {
      set name [$inst getName]
      set cell [[$inst getMaster] getName]
      foreach candidate $::pad_cells {
        if {$candidate eq $cell} {
          continue
        }
        replace_cell [get_cells $name] $candidate
        set cost [balance_cost [balance_differences $pins]]
        if {$cost < $best - 0.5} {
          set best $cost
          set choice [list $name $candidate]
        }
      }
      replace_cell [get_cells $name] $cell
    }
    if {$choice eq ""} {
      break
    }
    replace_cell [get_cells [lindex $choice 0]] [lindex $choice 1]
    lappend changes $choice
  }
  return $changes
}

set summary [open $reports/clock_balance.txt w]
puts $summary "$padded_clock minus $reference_clock, mean insertion on extracted wires, in ps"
set round 0
set edited 0
while 1 {
  # Time the extracted wires
  balance_extract
  set reference_pins [balance_sinks $reference_clock]
  set reference_means [list [balance_mean $reference_pins arrival_max_rise] \
    [balance_mean $reference_pins arrival_min_rise]]
  set differences [balance_differences [balance_sinks $padded_clock]]
  set chain [balance_chain]
  set line [format "round %d: %5.1f slow %5.1f fast, %d pads: %s" $round {*}$differences [llength $chain] \
    [join [lmap inst $chain {[$inst getMaster] getName}]]]
  puts $summary $line
  puts "clock_balance: $line"
  if {[balance_cost $differences] <= $balance_window || $round == $balance_rounds} {
    break
  }
  incr round

  # Clear the rows and track the nets that the edits touch
  if {!$edited} {
    remove_fillers
  }
  global_route -start_incremental
  foreach inst $chain {
    unset_dont_touch [get_cells [$inst getName]]
  }

  # Take out or add whole pads next to the first one, or else resize them
  set count [balance_pad_count $chain $differences]
  if {$count > 0} {
    set first [expr {[llength $chain] == 1 ? 0 : 1}]
    set removed [lmap inst [lrange $chain $first [expr {$first + $count - 1}]] {$inst getName}]
    puts $summary "  remove $removed"
    remove_buffers [get_cells $removed]
  } elseif {$count < 0} {
    if {[llength $chain] == 0} {
      set port_box [[$block findBTerm $padded_clock] getBBox]
      set net [[$block findBTerm $padded_clock] getNet]
      set place [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
        [expr {[$port_box yMin] / double($dbu) - 3.0}]]
    } else {
      set net [[balance_output [lindex $chain 0]] getNet]
      set place [lmap value [[lindex $chain 0] getLocation] {expr {$value / double($dbu)}}]
    }
    for {set added 0} {$added < -$count} {incr added} {
      set pad [insert_buffer -buffer_cell $pad_cell -net [$net getName] -location $place \
        -buffer_name "${padded_clock}_pad" -net_name "${padded_clock}_padded"]
      puts $summary "  add [get_full_name $pad]"
    }
  } else {
    set changes [balance_sizes $chain]
    foreach change $changes {
      puts $summary "  resize [lindex $change 0] to [lindex $change 1]"
    }
    if {[llength $changes] == 0} {
      global_route -end_incremental
      puts $summary "  no resize brings the clocks nearer"
      break
    }
  }

  # Legalize the pads and route their nets again
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_clock_balance_drc.rpt -droute_end_iter 64 -verbose 1
  set edited 1
}

# Keep the pads out of later repairs
foreach inst [balance_chain] {
  set_dont_touch [get_cells [$inst getName]]
}
if {[balance_cost $differences] > $balance_window} {
  puts $summary [format "WARNING %s lies %.1f ps from %s, outside the %.1f ps window" $padded_clock \
    [balance_cost $differences] $reference_clock $balance_window]
}
close $summary
puts [exec cat $reports/clock_balance.txt]

# Fill the rows again and replace the routed database
if {$edited} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $results/5_route.odb
}
