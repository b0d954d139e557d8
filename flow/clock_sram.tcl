# SRAM clock advance

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The SRAMs' single Liberty view keeps 50 ps of hold at every corner, so their clock pins are driven ahead of
# the flops. The tree is about twice as fast at the fast corner, so the slow-corner aim sits above 45 ps to
# keep 27 ps there. The ceiling keeps the SRAMs and the latest flops within the domain's skew limit of 80 ps.
set advance_slow     61.0
set advance_slow_max 66.0
set advance_fast_min 27.0
set sram_clock       clk_core

proc sram_pin_arrival {pin property} {
  get_property [get_pins $pin] $property
}

# Spare flops are left out: the stage's constraints, written before they were placed, keep their gates closed
proc sram_clock_mean {clock property} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match spare_* [get_property [get_property $pin instance] name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc sram_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the buffered nets of the register tree, from the clock port down to the clock gates, with the
# places of their pins
set root_net [[$block findBTerm $sram_clock] getNet]
set tree_nets {}
set pending [list $root_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      continue
    }
    set places {}
    foreach pin [$next getITerms] {
      lappend places [sram_center [[$pin getInst] getBBox]]
    }
    lappend tree_nets [list $next "[$inst getName]/Y" $places]
    lappend pending $next
  }
}
if {[llength $tree_nets] == 0} {
  error "clock_sram: no buffered net under $sram_clock; was the tree built?"
}

# Time the flops and the tree nets once
set flop_slow [sram_clock_mean $sram_clock arrival_max_rise]
set flop_fast [sram_clock_mean $sram_clock arrival_min_rise]
set target [expr {$flop_slow - $advance_slow}]
puts [format "clock_sram: %d tree nets under %s, flops at %.1f ps (slow) and %.1f ps (fast), SRAM target %.1f ps" \
  [llength $tree_nets] $sram_clock $flop_slow $flop_fast $target]

# Check that every gate still hangs on the clock that the tree was built for
set root_name [$root_net getName]
foreach entry $::dlsync_sram_clock_pins {
  lassign $entry inst_name pin_name gate_name clock_net
  if {$clock_net ne $root_name} {
    error "clock_sram: the gate $gate_name of $inst_name was on $clock_net, not on $root_name"
  }
}

# Drive each SRAM clock pin through a branch of its own: a feed buffer that taps the tree, the SRAM's clock
# gate, and a driver next to the pin. The gate can't drive the pin within the slew limit, so the driver stays,
# and the gate stands beside it in the pin channel. The tap takes no load beyond the feed's input, and the long
# wire from the feed to the gate carries no SRAM pin.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set srams {}
foreach entry $::dlsync_sram_clock_pins {
  lassign $entry inst_name pin_name gate_name
  set index [llength $srams]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock_sram: the clock gate $gate_name of $inst_name is gone"
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [llength [$gated_net getITerms]] != 1} {
    error "clock_sram: the output of the clock gate $gate_name drives other pins"
  }

  lassign [sram_center [$iterm getBBox]] px py
  set macro_box [$inst getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set driver_width [$buffer_master getWidth]
  if {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set px [expr {[$macro_box xMin] - 2 * $dbu}]
    set gx [expr {$px - $gate_width}]
  } else {
    set px [expr {[$macro_box xMax] + $dbu}]
    set gx [expr {$px + $driver_width}]
  }

  set driver [odb::dbInst_create $block $buffer_master "sram_clock_driver_$index"]
  $driver setLocation $px $py
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $iterm connect $net

  $gated_net setSigType CLOCK
  [$driver findITerm A] connect $gated_net
  $gate setLocation $gx $py
  $gate setPlacementStatus PLACED

  set feed [odb::dbInst_create $block $buffer_master "sram_clock_feed_$index"]
  set net [odb::dbNet_create $block "sram_clock_tap_$index"]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  lappend srams [list $inst_name $pin_name [list $px $py] [$driver getName] [$feed getName] $gate_name]
}
global_connect

# List the tree nets within reach of each SRAM pin, each with its pin nearest to the SRAM. The clock port's
# own net is left out: a feed there would load the port's long wire ahead of the whole tree.
set reach 150.0
set options {}
foreach entry $srams {
  lassign $entry inst_name pin_name pin_place
  lassign $pin_place px py
  set near {}
  foreach tree_net $tree_nets {
    lassign $tree_net net driver places
    set best ""
    foreach place $places {
      lassign $place cx cy
      set distance [expr {(abs($cx - $px) + abs($cy - $py)) / double($dbu)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $place]
      }
    }
    if {$best ne "" && [lindex $best 0] <= $reach} {
      set arrival [get_property [get_pins $driver] arrival_max_rise]
      lappend near [list $net $arrival [lindex $best 1] [lindex $best 0]]
    }
  }
  if {[llength $near] == 0} {
    error "clock_sram: no tree net passes within $reach um of $inst_name"
  }
  dict set options $inst_name $near
}

proc sram_hang {driver_name feed_name gate_name tree_net cells place} {
  set block [ord::get_db_block]
  foreach name [list $driver_name $feed_name $gate_name] cell $cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
  }
  set feed [$block findInst $feed_name]
  $feed setLocation {*}$place
  $feed setPlacementStatus PLACED
  set input [$feed findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tree_net
}

# Try tap and size choices, nearest first by the arrival that they promise, and keep the one whose timed
# advance comes closest at the slow corner without falling short at the fast one. The promise adds a guess of
# each stage's delay: the feed with its long wire, the gate and the driver. Each trial times the three stages
# of its SRAM and corrects the guesses of their cells, and scales those of the other sizes by the same ratio.
# All SRAMs take a trial in the same round, so one estimate of the wires serves eleven trials.
set stage_sizes {
  feed   {BUFx4_ASAP7_75t_L 36.0 BUFx6f_ASAP7_75t_L 34.0 BUFx8_ASAP7_75t_L 32.0 BUFx12_ASAP7_75t_L 30.0}
  gate   {ICGx1_ASAP7_75t_R 31.0 ICGx2_ASAP7_75t_R 30.0 ICGx1_ASAP7_75t_L 25.0 ICGx2_ASAP7_75t_L 24.0}
  driver {BUFx2_ASAP7_75t_L 52.0 BUFx3_ASAP7_75t_L 48.0 BUFx4_ASAP7_75t_L 45.0 BUFx6f_ASAP7_75t_L 42.0
          BUFx8_ASAP7_75t_L 40.0}
}
set wire_delay 0.05
set rounds 20
set state {}
foreach entry $srams {
  dict set state [lindex $entry 0] [dict create guess $stage_sizes measured {} tried {} best {} trial {} tap {}]
}

proc sram_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

for {set round 0} {$round < $rounds} {incr round} {
  set tried 0
  foreach entry $srams {
    lassign $entry inst_name pin_name pin_place driver_name feed_name gate_name
    set record [dict get $state $inst_name]
    set best [dict get $record best]
    set pick ""
    if {$best eq "" || [lindex $best 0] > 2.0} {
      set pick_error ""
      set guess [dict get $record guess]
      foreach option [dict get $options $inst_name] {
        lassign $option net arrival place distance
        set tap [expr {[dict exists $record tap $net] ? [dict get $record tap $net] : 0.0}]
        dict for {feed feed_delay} [dict get $guess feed] {
          dict for {gate gate_delay} [dict get $guess gate] {
            dict for {driver driver_delay} [dict get $guess driver] {
              set cells [list $driver $feed $gate]
              if {[list $net $cells] in [dict get $record tried]} {
                continue
              }
              set error [expr {abs($arrival + $tap + $feed_delay + $wire_delay * $distance + $gate_delay
                                   + $driver_delay - $target)}]
              if {$pick eq "" || $error < $pick_error} {
                set pick [list $net $cells $arrival $place $distance]
                set pick_error $error
              }
            }
          }
        }
      }
    }
    dict set state $inst_name trial $pick
    if {$pick ne ""} {
      lassign $pick net cells arrival place
      sram_hang $driver_name $feed_name $gate_name $net $cells $place
      dict set state $inst_name tried [concat [dict get $record tried] [list [list $net $cells]]]
      incr tried
    }
  }
  if {$tried == 0} {
    break
  }
  estimate_parasitics -placement
  set flop_slow [sram_clock_mean $sram_clock arrival_max_rise]
  set flop_fast [sram_clock_mean $sram_clock arrival_min_rise]
  set target [expr {$flop_slow - $advance_slow}]

  foreach entry $srams {
    lassign $entry inst_name pin_name pin_place driver_name feed_name gate_name
    set record [dict get $state $inst_name]
    set trial [dict get $record trial]
    if {$trial eq ""} {
      continue
    }
    lassign $trial net cells arrival place distance
    set slow [sram_pin_arrival "$inst_name/$pin_name" arrival_max_rise]
    set fast [sram_pin_arrival "$inst_name/$pin_name" arrival_min_rise]
    set advance [expr {$flop_slow - $slow}]
    set error [expr {abs($advance - $advance_slow) + 3.0 * max(0.0, $advance - $advance_slow_max)
                     + 3.0 * max(0.0, $advance_fast_min + 1.0 - ($flop_fast - $fast))}]
    puts [format "clock_sram: round %2d %-45s tap %6.1f ps at %5.1f um, %s: advance %5.1f ps slow, %5.1f ps fast" \
      $round $inst_name $arrival $distance [lrange $cells 0 2] $advance [expr {$flop_fast - $fast}]]
    set best [dict get $record best]
    if {$best eq "" || $error < [lindex $best 0]} {
      dict set record best [list $error $net $cells $place]
    }

    # Time the stages of the trial and correct the guesses
    lassign $cells driver feed gate
    set at_feed [sram_arrival "$feed_name/A"]
    set at_gate [sram_arrival "$gate_name/CLK"]
    set at_driver [sram_arrival "$driver_name/A"]
    dict set record tap $net [expr {$at_feed - $arrival}]
    set guess [dict get $record guess]
    set measured [dict get $record measured]
    foreach {role cell delay} [list feed $feed [expr {$at_gate - $at_feed - $wire_delay * $distance}] \
                                    gate $gate [expr {$at_driver - $at_gate}] driver $driver [expr {$slow - $at_driver}]] {
      set ratio [expr {$delay / max(1.0, [dict get $guess $role $cell])}]
      dict for {other value} [dict get $guess $role] {
        if {$other eq $cell} {
          dict set guess $role $other $delay
        } elseif {"$role $other" ni $measured} {
          dict set guess $role $other [expr {$value * $ratio}]
        }
      }
      lappend measured "$role $cell"
    }
    dict set record guess $guess
    dict set record measured [lsort -unique $measured]
    dict set state $inst_name $record
  }
}

# Hang each SRAM on its best choice and legalize the branch cells. Feeds that tap one net would stand at its pins
# nearest to the SRAMs, often on one spot. In release 2.2 six of them stood within 1.3 um of a clk_core leaf buffer
# at a weak point of the grid and set the block's worst drop (review item R12), so a feed that lands within
# 5 um of another steps four rows at a time, up and down by turns, until it stands clear.
set tapped {}
set feed_row_step [expr {4 * 270 * $dbu / 1000}]
set feed_clearance [expr {5.0 * $dbu}]
set feed_places {}
foreach entry $srams {
  lassign $entry inst_name pin_name pin_place driver_name feed_name gate_name
  if {[dict get $state $inst_name best] eq ""} {
    error "clock_sram: no tree net within $reach um gave $inst_name a timed branch"
  }
  lassign [dict get $state $inst_name best] error net cells place
  lassign $place fx fy
  for {set turn 0} {$turn < 40} {incr turn} {
    set y [expr {$fy + ($turn + 1) / 2 * ($turn % 2 ? 1 : -1) * $feed_row_step}]
    set clear 1
    foreach other $feed_places {
      if {hypot($fx - [lindex $other 0], $y - [lindex $other 1]) < $feed_clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  set place [list $fx $y]
  lappend feed_places $place
  dict lappend tapped $net $inst_name
  sram_hang $driver_name $feed_name $gate_name $net $cells $place
  puts "clock_sram: $inst_name feed [lindex $cells 1], gate [lindex $cells 2], driver [lindex $cells 0]"
}
detailed_placement
estimate_parasitics -placement

# Keep the branch cells, the gates among them, out of later repairs
foreach entry $srams {
  set_dont_touch [get_cells [lrange $entry 3 5]]
}

# Report how close the feeds stand after legalizing
set feed_insts [lmap entry $srams {$block findInst [lindex $entry 4]}]
set closest ""
foreach feed $feed_insts {
  foreach other $feed_insts {
    if {$other ne $feed} {
      set distance [expr {hypot([[$feed getBBox] xMin] - [[$other getBBox] xMin], [[$feed getBBox] yMin] - [[$other getBBox] yMin]) / double($dbu)}]
      if {$closest eq "" || $distance < [lindex $closest 0]} {
        set closest [list $distance [$feed getName] [$other getName]]
      }
    }
  }
}
puts [format "clock_sram: the closest two feeds, %s and %s, stand %.2f um apart" {*}[lrange $closest 1 2] [lindex $closest 0]]

# Report the slew and load of each tapped tree net with its feeds on it. Only the first tree levels arrive
# early enough for the advance, so several SRAMs may share a net there.
dict for {net names} $tapped {
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
  set slew [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
  puts [format "clock_sram: tap %-24s %d feeds, worst slew %5.1f ps over %d pins, %5.1f fF, for %s" [$net getName] \
    [llength $names] $slew [llength $loads] [get_property [get_nets [$net getName]] capacitance] [join $names {, }]]
}

# Report each SRAM's advance at both corners
set flop_slow [sram_clock_mean $sram_clock arrival_max_rise]
set flop_fast [sram_clock_mean $sram_clock arrival_min_rise]
set short 0
foreach entry $srams {
  lassign $entry inst_name pin_name
  set slow [expr {$flop_slow - [sram_pin_arrival "$inst_name/$pin_name" arrival_max_rise]}]
  set fast [expr {$flop_fast - [sram_pin_arrival "$inst_name/$pin_name" arrival_min_rise]}]
  puts [format "clock_sram: %-45s advance %5.1f ps slow, %5.1f ps fast" $inst_name $slow $fast]
  if {$fast < $advance_fast_min} {
    incr short
  }
}
if {$short > 0} {
  puts "clock_sram: WARNING $short SRAMs are less than $advance_fast_min ps ahead at the fast corner"
}

# Report the setup of each gate's enable, which sees the gate's clock early by the advance and the branch
foreach entry $srams {
  set gate_name [lindex $entry 5]
  set enable [get_pins "$gate_name/ENA"]
  puts [format "clock_sram: %-45s enable setup slack %s ps" $gate_name [get_property $enable slack_max]]
}
