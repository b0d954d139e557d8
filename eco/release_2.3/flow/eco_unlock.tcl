# Release 2.3 metal-only change on the routed 2.2 database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set reports $::env(DLSYNC_REPORTS)
file mkdir $reports

# Read the routed 2.2 database
read_db $::env(DLSYNC_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(DLSYNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set summary [open $reports/eco_unlock.txt w]

proc note {line} {
  puts $::summary $line
  puts "eco_unlock: $line"
}

# Keep every instance, filler cells included, to compare after routing
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [snapshot]
note "start: [dict size $start_cells] instances"

# Look up objects of the start database, or stop
proc find_inst {name {master_pattern *}} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_unlock: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![string match $master_pattern $master]} {
    error "eco_unlock: $name is a $master, not $master_pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_unlock: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net {master_pattern *}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [find_inst [$inst getName] $master_pattern]
    }
  }
  error "eco_unlock: net [$net getName] has no driving cell"
}

# The loads of a net on a given pin of a given kind of cell, and the one such load
proc loads_of {net master_pattern pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match $master_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc load_of {net master_pattern pin} {
  set found [loads_of $net $master_pattern $pin]
  if {[llength $found] != 1} {
    error "eco_unlock: net [$net getName] has [llength $found] loads on $master_pattern/$pin"
  }
  return [lindex $found 0]
}

# Lift dont_touch from a cell and its nets for one edit. The spares and their tie nets carry it from the layout.
proc untouched {inst nets script} {
  set objects [concat [list $inst] $nets]
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $script
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Move a pin to a net, noting both nets as touched
set touched {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  untouched $inst [list $old $net] {
    if {$old ne "NULL"} {
      lappend ::touched [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend ::touched [$net getName]
  note "connect: [$inst getName]/$pin to [$net getName]"
}

proc disconnect {inst pin} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  untouched $inst [list $old] {
    $iterm disconnect
  }
  lappend ::touched [$old getName]
  note "disconnect: [$inst getName]/$pin"
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco_unlock: net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

# Signals of the change, found from the registers that carry them. Every register is a scan flop with QN only.
set locked [find_inst {control.locked$_SDFFE_PP0P_} SDFH*]
set locked_n [pin_net $locked QN]

# Of the inverters on locked's output, take the one that serves only locked's own next state, since the
# others drive the tim_lock port and the track logic
set locked_true ""
foreach inverter [loads_of $locked_n INVx* A] {
  set net [pin_net $inverter Y]
  if {[llength [$net getITerms]] == 2 && [llength [loads_of $net AND2x* A]] == 1} {
    set locked_true $net
  }
}
if {$locked_true eq ""} {
  error "eco_unlock: no inverter of locked serves its next state alone"
}
set strobe_n [pin_net [find_inst {control.tim_strobe$_SDFF_PP0_} SDFH*] QN]
set wdata_n [pin_net [find_inst {registers.core.access_wdata[11]$_DFFE_PP_} SDFH*] QN]

# The STATUS write strobe and the core reset, from the next state of the RANGE sticky bit:
# range_flag.D = ~(AO331(~status_range, ~range_flag, ~range_flag, ~status_range, write_status, wdata[8], reset))
set range_next [driver [pin_net [find_inst {registers.core.range_flag$_SDFF_PP0_} SDFH*] D] INVx*]
set range_terms [driver [pin_net $range_next A] AO331x*]
set write_status [pin_net $range_terms B2]
set core_reset [pin_net $range_terms C]

# The read select of STATUS, from bit 0 of its read data (LOCK): OA22(~select, ~locked) next to the locked output
set lock_term [load_of $locked_n OA22x* B2]
set status_select_n [pin_net $lock_term B1]
set status_select [pin_net [driver $status_select_n INVx*] A]

# Read data: bit 11's next value, and the ID terms of bits 0, 1 and 2
set rdata11 [find_inst {registers.core.cross_rdata[11]$_DFFE_PP_} SDFH*]
set rdata11_next [pin_net $rdata11 D]
set id_bit0 [driver [pin_net [driver [pin_net [find_inst {registers.core.cross_rdata[0]$_DFFE_PP_} SDFH*] D] OAI22x*] A2] AND5x*]
set id_bit1 [driver [pin_net [driver [pin_net [find_inst {registers.core.cross_rdata[1]$_DFFE_PP_} SDFH*] D] OAI22x*] A2] AND5x*]
set id_select_n [pin_net $id_bit0 E]
if {[pin_net $id_bit1 E] ne $id_select_n} {
  error "eco_unlock: bits 0 and 1 take different address-0 terms"
}
set bit2_or [driver [pin_net [find_inst {registers.core.cross_rdata[2]$_DFFE_PP_} SDFH*] D] AO32x*]
set bit2_true [pin_net $bit2_or A1]
set bit2_invert [driver $bit2_true INVx*]
set bit2_false [pin_net $bit2_invert A]
note "found: locked [$locked_true getName], strobe_n [$strobe_n getName], wdata11_n [$wdata_n getName],\
  write_status [$write_status getName], reset [$core_reset getName], status_select [$status_select getName],\
  rdata11_next [$rdata11_next getName], id_select_n [$id_select_n getName], bit2 [$bit2_false getName]"

# Spares of the clk_core cluster spare_02 (flops, flag logic) and of the register block's cluster spare_01
proc spare {name master} {
  return [find_inst $name $master]
}
set previous_flop [spare spare_02_flop_0 SDFHx1*]
set flag_flop     [spare spare_02_flop_1 SDFHx1*]
set flop_gate     [spare spare_02_gate ICGx1*]
set high_02       [spare spare_02_inv_3 INVx1*]
set high_01       [spare spare_01_inv_1 INVx1*]
set previous_flag [pin_net $previous_flop QN]
set flag_n        [pin_net $flag_flop QN]

# Ones come from a spare inverter whose input stays on its cluster's TIELO net. The clusters' TIEHI cells have
# no connection in release 2.2, and sign-off's frozen check counts such a cell as added once it is connected
# (run eco-4).
proc tied_high {inverter cluster} {
  if {[[pin_net $inverter A] getName] ne "${cluster}_low"} {
    error "eco_unlock: [$inverter getName] is not on ${cluster}_low"
  }
  set net [new_net ${cluster}_high]
  connect $inverter Y $net
  return $net
}

# Tie the cluster gate's enable high, so that spare_02's flops take clk_core
set net_high_02 [tied_high $high_02 spare_02]
connect $flop_gate ENA $net_high_02

# locked_prev: locked one cycle late
connect $previous_flop D $locked_true

# unlock_flag next state: ~reset & (strobe & locked_prev & ~locked | flag & ~(write_status & wdata[11]))
set net_strobe_unlocked [new_net unlock_strobe_unlocked]
set net_previous  [new_net unlock_locked_prev]
set net_flag      [new_net unlock_flag]
set net_wdata     [new_net unlock_wdata]
set net_clear_n   [new_net unlock_clear_n]
set net_next_n    [new_net unlock_next_n]
set net_next      [new_net unlock_next]

set gate [spare spare_02_nor2_0 NOR2x1*]
connect $gate A $strobe_n
connect $gate B $locked_true
connect $gate Y $net_strobe_unlocked

set gate [spare spare_02_inv_0 INVx1*]
connect $gate A $previous_flag
connect $gate Y $net_previous

set gate [spare spare_02_inv_1 INVx1*]
connect $gate A $flag_n
connect $gate Y $net_flag

set gate [spare spare_02_inv_2 INVx1*]
connect $gate A $wdata_n
connect $gate Y $net_wdata

set gate [spare spare_02_nand2_0 NAND2x1*]
connect $gate A $write_status
connect $gate B $net_wdata
connect $gate Y $net_clear_n

set gate [spare spare_02_aoi22_0 AOI22x1*]
connect $gate A1 $net_previous
connect $gate A2 $net_strobe_unlocked
connect $gate B1 $net_flag
connect $gate B2 $net_clear_n
connect $gate Y $net_next_n

set gate [spare spare_02_nor2_1 NOR2x1*]
connect $gate A $core_reset
connect $gate B $net_next_n
connect $gate Y $net_next

connect $flag_flop D $net_next

# STATUS[11] read data: rdata11 | status_select & flag, ahead of the read data register
set net_high_01 [tied_high $high_01 spare_01]
set net_rdata_n [new_net unlock_rdata_n]
set net_rdata   [new_net unlock_rdata]

set gate [spare spare_01_aoi22_0 AOI22x1*]
connect $gate A1 $rdata11_next
connect $gate A2 $net_high_01
connect $gate B1 $status_select
connect $gate B2 $net_flag
connect $gate Y $net_rdata_n

set gate [spare spare_01_inv_0 INVx1*]
connect $gate A $net_rdata_n
connect $gate Y $net_rdata

connect $rdata11 D $net_rdata

# ID 0x444C_5304: bits 0 and 1 lose the address-0 term, bit 2 gains it. The inverter that drove bit 2's term
# stays in place with its output open.
connect $id_bit0 E $net_high_01
connect $id_bit1 E $net_high_01

disconnect $bit2_invert Y
set gate [spare spare_01_nand2_0 NAND2x1*]
connect $gate A $bit2_false
connect $gate B $id_select_n
connect $gate Y $bit2_true

# Every input of a used spare on a driven net
set used {spare_02_flop_0 spare_02_flop_1 spare_02_gate spare_02_inv_3 spare_02_nor2_0 spare_02_inv_0 spare_02_inv_1
  spare_02_inv_2 spare_02_nand2_0 spare_02_aoi22_0 spare_02_nor2_1 spare_01_inv_1 spare_01_aoi22_0 spare_01_inv_0
  spare_01_nand2_0}
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco_unlock: $name/[[$iterm getMTerm] getName] has no net"
      }
      set drivers 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          incr drivers
        }
      }
      if {$drivers != 1} {
        error "eco_unlock: $name/[[$iterm getMTerm] getName] is on [$net getName] with $drivers drivers"
      }
    }
  }
}
note "used: [llength $used] spares: [join $used {, }]"

# Route the touched nets again: each net that gained or lost a pin
global_route -start_incremental
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set start_length($name) 0.0
  if {[$net getWire] ne "NULL"} {
    set start_length($name) [expr {[[$net getWire] getLength] / 1000.0}]
    odb::dbWire_destroy [$net getWire]
  }
}
note "rerouted: [llength $touched] nets: [join $touched {, }]"
global_route -end_incremental

# Hold every other routed net as fixed special wiring while the router works, because the router otherwise
# moves the wires of neighbouring nets as it repairs. Each net's own wire is detached meanwhile and attached
# again unchanged afterwards.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
note "held: [llength $held] routed nets as fixed wiring"

detailed_route -output_drc $reports/eco_unlock_drc.rpt -droute_end_iter 64 -verbose 1

# Give the held nets their own wires back
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
set drc [open $reports/eco_unlock_drc.rpt]
set drc_lines [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
close $drc
note "router: $drc_lines violations left"

# Wire length of each rerouted net, in release 2.2 and now
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco_unlock: $name has no wire after routing"
  }
  note [format "wire: %-32s %8.2f um from %8.2f um" $name [expr {[$wire getLength] / 1000.0}] $start_length($name)]
}

# No cell added, removed, moved or resized, fill included
set changed {}
set end_cells [snapshot]
foreach name [lsort -unique [concat [dict keys $start_cells] [dict keys $end_cells]]] {
  if {![dict exists $start_cells $name] || ![dict exists $end_cells $name] ||
      [dict get $start_cells $name] ne [dict get $end_cells $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "eco_unlock: [llength $changed] instances changed: [lrange $changed 0 19]"
}
note "instances: [dict size $end_cells], none added, removed, moved or resized"
close $summary

# Hand the database to the final stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(DLSYNC_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
