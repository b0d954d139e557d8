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

proc sram_clock_mean {clock property} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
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

# Drive each SRAM clock pin by two buffers of its own: a feed that taps the tree and a driver next to the
# pin. The tap takes no load beyond the feed's input, and the long wire between them carries no SRAM pin.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set srams {}
foreach entry $::dlsync_sram_clock_pins {
  lassign $entry inst_name pin_name
  set index [llength $srams]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [sram_center [$iterm getBBox]] px py
  set macro_box [$inst getBBox]
  if {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set px [expr {[$macro_box xMin] - 2 * $dbu}]
  } else {
    set px [expr {[$macro_box xMax] + $dbu}]
  }

  set driver [odb::dbInst_create $block $buffer_master "sram_clock_driver_$index"]
  $driver setLocation $px $py
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $iterm connect $net

  set feed [odb::dbInst_create $block $buffer_master "sram_clock_feed_$index"]
  set net [odb::dbNet_create $block "sram_clock_tap_$index"]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  [$driver findITerm A] connect $net
  lappend srams [list $inst_name $pin_name [list $px $py] [$driver getName] [$feed getName]]
}
global_connect

# List the tree nets within reach of each SRAM pin, each with its pin nearest to the SRAM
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
    if {[lindex $best 0] <= $reach} {
      lappend near [list $net [get_property [get_pins $driver] arrival_max_rise] [lindex $best 1] [lindex $best 0]]
    }
  }
  if {[llength $near] == 0} {
    error "clock_sram: no tree net passes within $reach um of $inst_name"
  }
  dict set options $inst_name $near
}

proc sram_hang {driver_name feed_name tree_net cells place} {
  set block [ord::get_db_block]
  foreach name [list $driver_name $feed_name] cell $cells {
    set buffer [$block findInst $name]
    if {[[$buffer getMaster] getName] ne $cell} {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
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
# advance comes closest at the slow corner without falling short at the fast one. Each trial corrects the
# guess of the two buffers' delay for its SRAM. All SRAMs take a trial in the same round, so one estimate of
# the wires serves eleven trials.
set size_guess {}
foreach {feed feed_delay} {BUFx4_ASAP7_75t_L 36.0 BUFx8_ASAP7_75t_L 32.0 BUFx12_ASAP7_75t_L 30.0} {
  foreach {driver driver_delay} {BUFx2_ASAP7_75t_L 52.0 BUFx4_ASAP7_75t_L 45.0 BUFx8_ASAP7_75t_L 40.0} {
    dict set size_guess [list $driver $feed] [expr {$feed_delay + $driver_delay}]
  }
}
set rounds 20
set state {}
foreach entry $srams {
  dict set state [lindex $entry 0] [dict create guess $size_guess tried {} best {} trial {}]
}
for {set round 0} {$round < $rounds} {incr round} {
  set tried 0
  foreach entry $srams {
    lassign $entry inst_name pin_name pin_place driver_name feed_name
    set record [dict get $state $inst_name]
    set best [dict get $record best]
    set pick ""
    if {$best eq "" || [lindex $best 0] > 2.0} {
      set pick_error ""
      foreach option [dict get $options $inst_name] {
        lassign $option net arrival place distance
        dict for {cells guess} [dict get $record guess] {
          if {[list $net $cells] in [dict get $record tried]} {
            continue
          }
          set error [expr {abs($arrival + $guess + 0.05 * $distance - $target)}]
          if {$pick eq "" || $error < $pick_error} {
            set pick [list $net $cells $arrival $place $distance]
            set pick_error $error
          }
        }
      }
    }
    dict set state $inst_name trial $pick
    if {$pick ne ""} {
      lassign $pick net cells arrival place
      sram_hang $driver_name $feed_name $net $cells $place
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
    lassign $entry inst_name pin_name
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
    set best [dict get $record best]
    if {$best eq "" || $error < [lindex $best 0]} {
      dict set state $inst_name best [list $error $net $cells $place]
    }
    set shift [expr {$slow - $arrival - 0.05 * $distance - [dict get $record guess $cells]}]
    set guess {}
    dict for {other value} [dict get $record guess] {
      dict set guess $other [expr {$value + $shift}]
    }
    dict set state $inst_name guess $guess
  }
}

# Hang each SRAM on its best choice and legalize the buffers
foreach entry $srams {
  lassign $entry inst_name pin_name pin_place driver_name feed_name
  lassign [dict get $state $inst_name best] error net cells place
  sram_hang $driver_name $feed_name $net $cells $place
}
detailed_placement
estimate_parasitics -placement

# Keep the SRAM buffers out of later repairs
foreach entry $srams {
  set_dont_touch [get_cells [lrange $entry 3 4]]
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
