# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed_db $::env(RESULTS_DIR)/[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_place.odb"}]
puts "check: reading $placed_db at [clock format [clock seconds] -format %T]"
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check: FAIL $message"
}

# Read the constraints with the queries wrapped, to catch any pattern that matches nothing
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc check_patterns {query arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-quiet}} {
      return
    } elseif {$word in {-of_objects -filter}} {
      return
    } elseif {$word in {-hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [::check_original_$query {*}$options -quiet $pattern]] == 0} {
      lappend ::unmatched "$query $pattern"
    }
  }
}
foreach query $queries {
  rename ::$query ::check_original_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [::check_original_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    } else {
      check_patterns QUERY $args
    }
    return $result
  }]
}
puts "check: reading $::env(DLSYNC_SDC)"
read_sdc $::env(DLSYNC_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::check_original_$query ::$query
}
source $::env(DLSYNC_FLOW_DIR)/spares_timing.tcl
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}
puts "check: [llength $::unmatched] queries of the constraints match nothing"

# Find unconstrained endpoints; check_setup gives 1 when it finds none
if {[check_setup -unconstrained_endpoints -verbose] != 1} {
  fail "unconstrained endpoints, listed above"
} else {
  puts "check: no unconstrained endpoint"
}

# Show the other setup checks, which do not stop the flow
puts "check: other setup checks follow"
check_setup -verbose

# Check the SRAMs: count, orientation, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set expected {fakeram_256x128 8 fakeram7_64x256 1 fakeram7_64x21 2}
set upright {fakeram_256x128 {R0 MY}}
set found {}
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  dict incr found $master_name
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[dict exists $upright $master_name] && $orient ni [dict get $upright $master_name]} {
    fail "macro $name has orientation $orient"
  }
  if {$orient ni {R0 MY MX R180}} {
    fail "macro $name is turned ($orient)"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}
foreach {master count} $expected {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$have != $count} {
    fail "$have instances of $master, expected $count"
  }
}
foreach master [dict keys $found] {
  if {![dict exists $expected $master]} {
    fail "unexpected macro master $master"
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
puts "check: [expr {[llength $boxes] / 2}] macros checked, placement checked"

# Check that every supply pin is on a net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose > 20} {
  fail "[expr {$loose - 20}] more supply pins off their nets"
}
puts "check: $loose supply pins off their nets"

# Check that each supply net is one connected grid; M8 and M9 need a resistance for it, as in the final report
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || $message == 0} {
    fail "supply net $net is not one connected grid: $message"
  }
}

# Report the result
if {[llength $failures] > 0} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: PASS"
