# Scan chain stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Trace a clock pin's net up through buffers and clock gates to its port
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Remove a net that nothing reads, with the tie and buffer cells that drove it
proc scan_prune_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        return
      }
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {![regexp {^TIE(LO|HI)} $master]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Clock net for a lockup latch behind a flop. A spare flop's own clock stops at its spare gate, which a later
# change may enable, so the latch takes the gate's input instead.
proc scan_lockup_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match spare_* [[$driver getInst] getName]]} {
    return [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort each domain's flops by clock port
set domain_of {}
set domain_flops {}
set untraced {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    lappend untraced [$inst getName]
    continue
  }
  dict set domain_of $inst $port
  dict lappend domain_flops $port $inst
}
if {[llength $untraced] > 0} {
  error "scan_stitch: [llength $untraced] scan flops have no clock port behind them, such as [lrange $untraced 0 4]"
}
set flop_count [dict size $domain_of]
set chain_count 16
if {$flop_count < 2 * $chain_count} {
  error "scan_stitch: only $flop_count scan flops for $chain_count chains; was the swap run?"
}

# Keep each synchronizer's stages together, first stage ahead, so that no chain ends on a first stage and a
# first stage feeds nothing but its own second stage
# The hook runs inside a procedure, so the pattern that the procedure below reads is global
set ::scan_stage_pattern {^(.*[./])stage([12])(\\?\[[0-9]+\\?\])?(\$.*)?$}
set stage_pattern $::scan_stage_pattern
proc scan_first_stage {inst} {
  expr {[regexp $::scan_stage_pattern [$inst getName] -> head stage] && $stage == 1}
}

set units_of {}
dict for {port insts} $domain_flops {
  set second {}
  foreach inst $insts {
    if {[regexp $stage_pattern [$inst getName] -> head stage index] && $stage == 2} {
      dict set second "$head|$index" $inst
    }
  }
  set taken {}
  foreach inst $insts {
    if {[regexp $stage_pattern [$inst getName] -> head stage index] && $stage == 1
        && [dict exists $second "$head|$index"]} {
      set partner [dict get $second "$head|$index"]
      dict set taken $inst 1
      dict set taken $partner 1
      dict lappend units_of $port [list $inst $partner]
    }
  }
  foreach inst $insts {
    if {![dict exists $taken $inst]} {
      dict lappend units_of $port [list $inst]
    }
  }
}

# Order the domains from west to east by their mean x, and each domain's units in a serpentine of narrow
# vertical strips, so that neighbours in a chain are neighbours on the die
set strip_width [expr {round(4.0 * $dbu)}]
set ranked {}
dict for {port units} $units_of {
  set sum 0.0
  foreach unit $units {
    set sum [expr {$sum + [lindex [scan_center [lindex $unit 0]] 0]}]
  }
  lappend ranked [list [expr {$sum / [llength $units]}] $port]
}
set order {}
foreach entry [lsort -real -index 0 $ranked] {
  set port [lindex $entry 1]
  set keyed {}
  set x_min ""
  foreach unit [dict get $units_of $port] {
    set x [lindex [scan_center [lindex $unit 0]] 0]
    if {$x_min eq "" || $x < $x_min} {
      set x_min $x
    }
  }
  foreach unit [dict get $units_of $port] {
    lassign [scan_center [lindex $unit 0]] x y
    set strip [expr {($x - $x_min) / $strip_width}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $unit]
  }
  set domain_order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend domain_order [lindex $entry 2]
  }

  # Start the domain on a plain flop, since a lockup latch or a scan port ahead of a synchronizer's first stage
  # would time as a crossing into it
  set head 0
  while {$head < [llength $domain_order] && [scan_first_stage [lindex $domain_order $head 0]]} {
    incr head
  }
  if {$head == [llength $domain_order]} {
    error "scan_stitch: domain $port holds only synchronizers, so its chain segment would start on a first stage"
  }
  if {$head > 0} {
    set domain_order [concat [list [lindex $domain_order $head]] [lrange $domain_order 0 [expr {$head - 1}]] \
      [lrange $domain_order [expr {$head + 1}] end]]
  }
  lappend order {*}$domain_order
}

# Cut the order into balanced chains
set chains {}
set current {}
set count 0
set remaining $flop_count
set chains_left $chain_count
set target [expr {($remaining + $chains_left - 1) / $chains_left}]
set unit_count [llength $order]
for {set i 0} {$i < $unit_count} {incr i} {
  set unit [lindex $order $i]
  lappend current {*}$unit
  incr count [llength $unit]

  # Cut only ahead of a plain flop, so that no chain starts on a synchronizer's first stage
  set next [lindex $order [expr {$i + 1}]]
  if {$count >= $target && $chains_left > 1 && $next ne "" && ![scan_first_stage [lindex $next 0]]} {
    lappend chains $current
    set remaining [expr {$remaining - $count}]
    incr chains_left -1
    set target [expr {($remaining + $chains_left - 1) / $chains_left}]
    set current {}
    set count 0
  }
}
lappend chains $current
set placed [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {[llength $chains] != $chain_count || $placed != $flop_count} {
  error "scan_stitch: the order gave [llength $chains] chains of $placed flops, not $chain_count of $flop_count"
}

# Find the gate of the scan outputs and the test mode net
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_mode_port [$block findBTerm scan_mode]
if {$gate_master eq "NULL" || $scan_mode_port eq "NULL" || [$scan_mode_port getNet] eq "NULL"} {
  error "scan_stitch: AND2x2_ASAP7_75t_R is not in the loaded LEF, or the design has no connected port scan_mode"
}
set scan_mode_net [$scan_mode_port getNet]

# Connect the chains. A lockup latch, transparent while the launching clock is low, sits at each change of
# domain, so the next domain's flop gets half a cycle of hold margin.
set report {}
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm [format {scan_in[%d]} $chain]]
  set out_port [$block findBTerm [format {scan_out[%d]} $chain]]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: the design lacks scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [format {scan_in_%d} $chain]]
    $in_port connect $net
  }

  set previous ""
  set previous_port ""
  set joins 0
  set lines {}
  foreach inst [lindex $chains $chain] {
    set port [dict get $domain_of $inst]
    if {$previous ne "" && $port ne $previous_port} {
      regexp {_ASAP7_75t_(\w+)$} [[$previous getMaster] getName] -> flavour
      set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavour]
      if {$latch_master eq "NULL"} {
        error "scan_stitch: DLLx1_ASAP7_75t_$flavour is not in the loaded LEF"
      }
      incr joins
      set latch [odb::dbInst_create $block $latch_master [format {scan_lockup_%d_%d} $chain $joins]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [scan_lockup_clock $previous]
      set net [odb::dbNet_create $block [format {scan_lockup_%d_%d_q} $chain $joins]]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "lockup [$latch getName] $previous_port"
      incr latch_count
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [format {scan_net_%d_%d} $chain [llength $lines]]]
      [$inst findITerm QN] connect $net
    }
    lappend lines "flop [$inst getName] $port"
    set previous $inst
    set previous_port $port
  }

  # Hand the end of the chain to its port through a gate with scan_mode, so that the port stays at 0 outside
  # test mode, and drop the RTL's tie-off
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    scan_prune_net $old
  }
  set gate [odb::dbInst_create $block $gate_master [format {scan_out_gate_%d} $chain]]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set net [odb::dbNet_create $block [format {scan_out_%d} $chain]]
  [$gate findITerm Y] connect $net
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED
  $out_port connect $net

  set flops [llength [lindex $chains $chain]]
  set domains {}
  foreach line $lines {
    if {[lindex $line 0] eq "flop" && [lindex $line 2] ni $domains} {
      lappend domains [lindex $line 2]
    }
  }
  lappend report "chain $chain flops $flops lockups $joins domains [join $domains ,]"
  lappend report {*}$lines
  puts [format "scan_stitch: chain %2d  %5d flops  %d lockups  %s" $chain $flops $joins [join $domains ", "]]
}

# Check that every scan flop is on a chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose > 0} {
  error "scan_stitch: $loose scan flops are on no chain"
}

# Check that every synchronizer's first stage takes its scan input from a flop of its own domain
set exposed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![scan_first_stage $inst]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"
      || ![string match SDFH* [[[$driver getInst] getMaster] getName]]
      || [dict get $domain_of [$driver getInst]] ne [dict get $domain_of $inst]} {
    lappend exposed [$inst getName]
  }
}
if {[llength $exposed] > 0} {
  error "scan_stitch: [llength $exposed] synchronizer first stages start a chain or follow a domain join: $exposed"
}

# Write the chain report
if {[info exists ::env(REPORTS_DIR)]} {
  set report_file $::env(REPORTS_DIR)/scan_chains.txt
} else {
  set report_file scan_chains.txt
}
set stream [open $report_file w]
puts $stream [join $report "\n"]
close $stream
puts "scan_stitch: $flop_count flops in $chain_count chains with $latch_count lockup latches; report in $report_file"
