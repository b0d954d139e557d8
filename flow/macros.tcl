# SRAM placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

set site_width 0.054
set track_pitch 0.048
set pin_channel 18.36
set min_row_piece [expr {14.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Order SRAMs by the last number in their instance name
proc bank_index {name} {
  set numbers [regexp -all -inline {[0-9]+} $name]
  if {$numbers eq ""} {
    error "macros: no bank number in SRAM instance $name"
  }
  return [lindex $numbers end]
}

proc sort_banks {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [bank_index [$inst getName]] $inst]
  }
  set sorted {}
  set seen {}
  foreach pair [lsort -integer -index 0 $keyed] {
    if {[lindex $pair 0] in $seen} {
      error "macros: two SRAMs carry bank number [lindex $pair 0]"
    }
    lappend seen [lindex $pair 0]
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Find the SRAMs by master and hierarchical name
set energy_banks {}
set delay_banks {}
set preamble {}
set coefficients {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeram_256x128 {
      if {[regexp -nocase {energy} $name]} {
        lappend energy_banks $inst
      } elseif {[regexp -nocase {resampler|delay} $name]} {
        lappend delay_banks $inst
      } else {
        error "macros: 256x128 SRAM $name belongs to neither the energy unit nor the resampler"
      }
    }
    fakeram7_64x256 { lappend preamble $inst }
    fakeram7_64x21  { lappend coefficients $inst }
    default {
      if {[[$inst getMaster] isBlock]} {
        error "macros: unexpected macro $name ($master)"
      }
    }
  }
}
foreach {group expected} {energy_banks 4 delay_banks 4 preamble 1 coefficients 2} {
  set found [llength [set $group]]
  if {$found != $expected} {
    error "macros: found $found SRAMs for $group, expected $expected"
  }
}
set energy_banks [sort_banks $energy_banks]
set delay_banks  [sort_banks $delay_banks]
set coefficients [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coefficients]

proc place_sram {inst x y orientation} {
  puts [format "macros: %-40s %-16s at (%.3f, %.3f) %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# South row: four pairs facing each other across a pin channel
set bank_width [expr {[[[lindex $energy_banks 0] getMaster] getWidth] / double($dbu)}]
set spare [expr {$core_width - 8 * $bank_width - 4 * $pin_channel}]
if {$spare < 0} {
  error "macros: core width $core_width um cannot hold the south row"
}

# Keep a gap between the halves only if its rows are long enough for taps, else widen the channels. The two
# middle SRAMs still stand a micron apart, because their M4 obstructions at a few tens of nm break the
# spacing rule.
set middle_gap_min 1.08
if {$spare >= $min_row_piece} {
  set middle_gap $spare
} else {
  set pin_channel [snap_down [expr {($core_width - 8 * $bank_width - $middle_gap_min) / 4.0}] $site_width]
  set middle_gap [expr {$core_width - 8 * $bank_width - 4 * $pin_channel}]
}
set pair_width [expr {2 * $bank_width + $pin_channel}]
puts [format "macros: pin channel %.3f um, gap between the halves %.3f um" $pin_channel $middle_gap]

# Place the energy pairs from the west edge and the delay pairs up to the east edge
set x $core_x0
foreach {left right} $energy_banks {
  place_sram $left  $x $core_y0 MY
  place_sram $right [expr {$x + $bank_width + $pin_channel}] $core_y0 R0
  set x [expr {$x + $pair_width}]
}
set x [expr {$core_x1 - 2 * $pair_width}]
foreach {left right} $delay_banks {
  place_sram $left  $x $core_y0 MY
  place_sram $right [expr {$x + $bank_width + $pin_channel}] $core_y0 R0
  set x [expr {$x + $pair_width}]
}

# Preamble SRAM on the north edge west of centre, pins east toward the correlator
set preamble [lindex $preamble 0]
set preamble_width  [expr {[[$preamble getMaster] getWidth] / double($dbu)}]
set preamble_height [expr {[[$preamble getMaster] getHeight] / double($dbu)}]
set preamble_x [snap [expr {$core_x0 + 0.14 * $core_width}] $site_width]
place_sram $preamble $preamble_x [snap_down [expr {$core_y1 - $preamble_height}] $track_pitch] MY

# Coefficient SRAMs stacked on the north edge in the east, pins toward the interpolator
set coefficient_width  [expr {[[[lindex $coefficients 0] getMaster] getWidth] / double($dbu)}]
set coefficient_height [expr {[[[lindex $coefficients 0] getMaster] getHeight] / double($dbu)}]
set coefficient_x [snap [expr {$core_x1 - 0.16 * $core_width - $coefficient_width}] $site_width]
set y [snap_down [expr {$core_y1 - $coefficient_height}] $track_pitch]
foreach inst $coefficients {
  place_sram $inst $coefficient_x $y MY
  set y [snap_down [expr {$y - $coefficient_height - 1.0}] $track_pitch]
}

# Report where the placer put them after snapping to the tracks
foreach inst [concat $energy_banks $delay_banks [list $preamble] $coefficients] {
  set box [$inst getBBox]
  puts [format "macros: %-40s placed (%.3f, %.3f) to (%.3f, %.3f) %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
