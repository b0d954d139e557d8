# Scan chain order by clock leaf

# The stitch runs before the tree exists, so neighbours in a chain often hang on different leaves, and an
# early launch into a late capture then needs a hold buffer. Each segment of a chain between lockup latches
# keeps its flops, its ends and its length here, and only its order changes: flops on one leaf net follow
# each other, and the leaves follow each other in a serpentine over the segment.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Synchronizer stages, named as the stitch names them; global, because the hook runs inside a procedure
set ::scan_stage_pattern {^(.*[./])stage([12])(\\?\[[0-9]+\\?\])?(\$.*)?$}

proc reorder_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_first_stage {inst} {
  expr {[regexp $::scan_stage_pattern [$inst getName] -> head stage] && $stage == 1}
}

# Order items {key x y} in a serpentine of vertical strips
proc reorder_serpentine {items strip_width} {
  if {[llength $items] == 0} {
    return {}
  }
  set x_min [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set strip [expr {int(($x - $x_min) / $strip_width)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $key]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Follow a net through buffers and inverter pairs, which the repair may have put ahead of a scan input, and
# through the scan_mode gate at the end of a chain, to the next chain pin: the pin on the net where the path starts, the cells on the way, the chain pin reached,
# its kind and its instance
proc reorder_follow {net {inverted 0} {depth 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list $iterm {} $iterm flop $inst]
      }
      if {$pin eq "D" && [string match {scan_lockup_*} [$inst getName]]} {
        return [list $iterm {} $iterm lockup $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        return [list $bterm {} $bterm port ""]
      }
    }
  }
  # Allow deep trees: placement repair can bury a scan input seven cells down the inverter tree of a
  # high-fanout enable
  if {$depth >= 16} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"
        || !([regexp {^(BUF|HB|INV|CKINV)} $master] || [string match {scan_out_gate_*} [$inst getName]])} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set found [reorder_follow $output [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}] [expr {$depth + 1}]]
    if {$found ne ""} {
      return [list $iterm [concat [list $inst] [lindex $found 1]] {*}[lrange $found 2 end]]
    }
  }
  return ""
}

# The pin to move when a segment gets a new last flop: the input of the longest run of cells at the end of
# the path that serve the chain alone, with an even number of inversions, else the chain pin itself. A
# functional cell on the way stays where it is.
proc reorder_tail_pin {cells chain_pin} {
  set move $chain_pin
  set inversions 0
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    set cell [lindex $cells $index]
    set output [[$cell findITerm Y] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} {
      break
    }
    if {[regexp {^(CK)?INV} [[$cell getMaster] getName]]} {
      incr inversions
    }
    if {$inversions % 2 == 0} {
      set move [$cell findITerm A]
    }
  }
  return $move
}

# Note the driver of every functional input, to prove afterwards that only chain pins moved
proc reorder_drivers {block} {
  set drivers {}
  foreach inst [$block getInsts] {
    set latch [string match {scan_lockup_*} [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || $latch} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        set source [$net getFirstOutput]
        if {$source ne "NULL"} {
          set driver "[[$source getInst] getName]/[[$source getMTerm] getName]"
        }
      }
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $driver
    }
  }
  return $drivers
}
set ::reorder_moved {}
set drivers_before [reorder_drivers $block]

# Walk each chain from its scan input port to its scan output port
set chains {}
set step_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
  set elements {}
  set previous_kind port
  while {1} {
    set found [reorder_follow $net]
    if {$found eq ""} {
      error "scan_reorder: chain $chain ends after [llength $elements] elements without reaching its scan output"
    }
    lassign $found entry buffers pin kind inst
    if {$kind eq "port"} {
      lappend elements [list port "" $buffers $pin]
      break
    }
    if {$kind eq "flop" && $previous_kind eq "flop"} {
      lappend step_buffers {*}$buffers
    }
    lappend elements [list $kind $inst $buffers $pin [$pin getNet]]
    set previous_kind $kind
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  lappend chains $elements
}
puts "scan_reorder: [llength $step_buffers] buffers and inverters between flops of a chain"

# Count the steps that change clock net before the new order
proc reorder_leaf_changes {chains} {
  set changes 0
  foreach elements $chains {
    set previous ""
    foreach element $elements {
      lassign $element kind inst
      if {$kind ne "flop"} {
        set previous ""
        continue
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr changes
      }
      set previous $leaf
    }
  }
  return $changes
}
set changes_before [reorder_leaf_changes $chains]

# Reorder each segment between scan ports and lockup latches. Release 2.2's chain order hung a 110.8 um hop on a
# flop whose output fed a multiplier, which kept that flop at the smallest drive (review item R12), so hops over
# the bound are buffered.
set ::reorder_hop_limit 25.0
set ::reorder_hops {}
set ::reorder_hop_buffers {}
set strip_width [expr {round(4.0 * $dbu)}]
set changed 0
set total 0
set report {}
for {set chain 0} {$chain < 16} {incr chain} {
  set elements [lindex $chains $chain]
  set segments {}
  set current {}
  foreach element $elements {
    switch [lindex $element 0] {
      flop {
        lappend current $element
      }
      lockup -
      port {
        lappend segments [list $current $element]
        set current {}
      }
    }
  }

  set lines {}
  set lockups 0
  foreach segment $segments {
    lassign $segment flop_elements ending
    set flops [lmap element $flop_elements {lindex $element 1}]
    set segment_input [lindex $flop_elements 0 4]
    set lockup [expr {[lindex $ending 0] eq "lockup" ? [lindex $ending 1] : ""}]

    # Keep each synchronizer's two stages together, first stage ahead
    set second {}
    foreach inst $flops {
      if {[regexp $::scan_stage_pattern [$inst getName] -> head stage index] && $stage == 2} {
        dict set second "$head|$index" $inst
      }
    }
    set units {}
    set taken {}
    foreach inst $flops {
      if {[dict exists $taken $inst]} {
        continue
      }
      set unit [list $inst]
      if {[regexp $::scan_stage_pattern [$inst getName] -> head stage index] && $stage == 1
          && [dict exists $second "$head|$index"]} {
        set unit [list $inst [dict get $second "$head|$index"]]
      }
      foreach member $unit {
        dict set taken $member 1
      }
      lappend units $unit
    }

    # Group the units by the clock net of their first flop
    set groups {}
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend groups [$leaf getName] $unit
    }
    set group_items {}
    dict for {leaf members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $members {
        lassign [reorder_center [lindex $unit 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      lappend group_items [list $leaf [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
    set order {}
    foreach leaf [reorder_serpentine $group_items [expr {4 * $strip_width}]] {
      set unit_items {}
      set index 0
      foreach unit [dict get $groups $leaf] {
        lappend unit_items [list $index {*}[reorder_center [lindex $unit 0]]]
        incr index
      }
      foreach index [reorder_serpentine $unit_items $strip_width] {
        lappend order [lindex [dict get $groups $leaf] $index]
      }
    }

    # Start the segment on a plain flop, as the stitch does
    set head 0
    while {$head < [llength $order] && [reorder_first_stage [lindex $order $head 0]]} {
      incr head
    }
    if {$head == [llength $order]} {
      error "scan_reorder: a segment of chain $chain holds only synchronizers"
    }
    if {$head > 0} {
      set order [concat [list [lindex $order $head]] [lrange $order 0 [expr {$head - 1}]] \
        [lrange $order [expr {$head + 1}] end]]
    }
    set new_flops [concat {*}$order]
    if {[llength $new_flops] != [llength $flops]} {
      error "scan_reorder: a segment of chain $chain lost flops ([llength $flops] to [llength $new_flops])"
    }

    # The pin that takes the old last flop's output on to the lockup latch or the scan output
    set consumer [reorder_tail_pin [lindex $ending 2] [lindex $ending 3]]
    lappend ::reorder_moved $consumer

    # Connect the new order. A hop longer than the bound gets a buffer beside the flop that drives it, so that
    # the long wire loads the buffer and not the flop's functional output.
    set net $segment_input
    set position 0
    set previous ""
    foreach inst $new_flops {
      if {$inst ne [lindex $flops $position]} {
        incr changed
      }
      incr position
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      if {$previous ne ""} {
        lassign [reorder_center $previous] x0 y0
        lassign [reorder_center $inst] x1 y1
        set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        lappend ::reorder_hops $hop
        if {$hop > $::reorder_hop_limit} {
          regexp {_ASAP7_75t_(\w+)$} [[$previous getMaster] getName] -> flavour
          set name [format {scan_hop_buffer_%d} [llength $::reorder_hop_buffers]]
          set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavour] $name]
          [$buffer findITerm A] connect $net
          set net [odb::dbNet_create $block [format {scan_hop_%d} [llength $::reorder_hop_buffers]]]
          [$buffer findITerm Y] connect $net
          $buffer setLocation {*}[$previous getLocation]
          $buffer setPlacementStatus PLACED
          lappend ::reorder_hop_buffers [list $hop [$previous getName]]
        }
      }
      set previous $inst
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      lappend lines "flop [$inst getName] [[[$inst findITerm CLK] getNet] getName]"
    }
    $consumer disconnect
    if {[string match *dbBTerm* $consumer] && [llength [$net getBTerms]] > 0} {
      regexp {_ASAP7_75t_(\w+)$} [[[lindex $new_flops end] getMaster] getName] -> flavour
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavour] [format {scan_out_buffer_%d} $chain]]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block [format {scan_out_%d} $chain]]
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[[lindex $new_flops end] getLocation]
      $buffer setPlacementStatus PLACED
    }
    $consumer connect $net
    incr total [llength $new_flops]

    # Clock the lockup latch from the new last flop's leaf and move it beside that flop, and go on behind it. A
    # spare flop's leaf is the input of its spare gate, which a later change may enable.
    # Left where the stitch put it, a latch hung on a far leaf: one got its clock 26 ps after the mean
    # flop, over 100 um of wire, which broke the domain's skew limit.
    if {$lockup ne ""} {
      set latch_clock [$lockup findITerm CLK]
      set last_leaf [[[lindex $new_flops end] findITerm CLK] getNet]
      set driver [$last_leaf getFirstOutput]
      if {$driver ne "NULL" && [string match spare_* [[$driver getInst] getName]]} {
        set last_leaf [[[$driver getInst] findITerm CLK] getNet]
      }
      if {[$latch_clock getNet] ne $last_leaf} {
        $latch_clock disconnect
        $latch_clock connect $last_leaf
      }
      $lockup setLocation {*}[[lindex $new_flops end] getLocation]
      $lockup setPlacementStatus PLACED
      incr lockups
      lappend lines "lockup [$lockup getName] [$last_leaf getName]"
    }
  }
  set flop_lines [lsearch -all -inline $lines {flop *}]
  lappend report "chain $chain flops [llength $flop_lines] lockups $lockups leaves"
  lappend report {*}$lines
}

# Remove the buffers and inverters that served the old order and now drive nothing
set removed 0
foreach buffer [lreverse $step_buffers] {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
if {$removed != [llength $step_buffers]} {
  puts "scan_reorder: removed $removed of the [llength $step_buffers] cells, the rest drive other loads"
}

# Prove that no functional input changed driver, apart from the moved chain pins and the removed cells
set moved {}
foreach pin $::reorder_moved {
  if {![string match *dbITerm* $pin]} {
    continue
  }
  set output [[$pin getInst] findITerm Y]
  if {$output ne "NULL" && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] != 2} {
    continue
  }
  dict set moved "[[$pin getInst] getName]/[[$pin getMTerm] getName]" 1
}
set drivers_after [reorder_drivers $block]
set changed_inputs {}
dict for {pin driver} $drivers_before {
  if {![dict exists $drivers_after $pin] || [dict exists $moved $pin]} {
    continue
  }
  if {[dict get $drivers_after $pin] ne $driver} {
    lappend changed_inputs $pin
  }
}
if {[llength $changed_inputs] > 0} {
  error "scan_reorder: [llength $changed_inputs] functional inputs changed driver, such as [lrange $changed_inputs 0 4]"
}
puts "scan_reorder: [dict size $drivers_after] functional inputs keep their drivers"

# Buffer each scan output behind its gate at the port. The placer's port buffering passes these ports by,
# because scan_mode holds them at 0 in the functional constraints.
set port_buffers 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm [format {scan_out[%d]} $chain]]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {scan_out_gate_*} [[$driver getInst] getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] [format {scan_out_buffer_%d} $chain]]
  $port disconnect
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block [format {scan_out_port_%d} $chain]]
  [$buffer findITerm Y] connect $output
  $port connect $output
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "scan_reorder: $port_buffers scan outputs buffered at their port"

# Count the leaf changes along the chains
set hops 0
set leaf_changes 0
set previous ""
foreach line $report {
  if {[lindex $line 0] eq "flop"} {
    if {$previous ne ""} {
      incr hops
      if {[lindex $line 2] ne $previous} {
        incr leaf_changes
      }
    }
    set previous [lindex $line 2]
  } else {
    set previous ""
  }
}
puts "scan_reorder: $changed of $total flops moved in their chain; flop-to-flop steps that change clock net: $changes_before before, $leaf_changes of $hops after"

# Report the hop lengths and the buffered hops
set long_hops [lsort -real -decreasing -index 0 $::reorder_hop_buffers]
puts [format "scan_reorder: %d flop-to-flop hops, longest %.1f um, %d over %.1f um buffered at their driving flop%s" \
  [llength $::reorder_hops] [tcl::mathfunc::max 0 {*}$::reorder_hops] [llength $long_hops] $::reorder_hop_limit \
  [expr {[llength $long_hops] ? ", the longest from [lindex $long_hops 0 1]" : ""}]]

# Write the chain report in the stitch's format
if {[info exists ::env(REPORTS_DIR)]} {
  set stream [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
  puts $stream [join $report "\n"]
  close $stream
}
