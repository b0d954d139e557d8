# Release 1.1 ECO on the routed 1.0 database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(DLSYNC_REPORTS)
file mkdir $reports

# Read the routed 1.0 database in the functional constraints
read_db $::env(DLSYNC_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(DLSYNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set summary [open $reports/eco_release.txt w]

proc note {line} {
  puts $::summary $line
  puts "eco_release: $line"
}

# Look up a start cell by its full name, or stop
proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_release: no instance $name in the start database"
  }
  return $inst
}

# Return the net on a register's inverted output. Every register here is a scan flop with QN only, so the
# patch logic below is written for inverted outputs and stops on anything else.
proc register_qn {name} {
  set inst [start_inst $name]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_release: register $name has no connected QN"
  }
  return [[$iterm getNet] getName]
}

# Keep the start cells, fill aside, with their placement status
set start_status {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}

# Note the filler cells, which leave the rows for the new cells and come back where they still fit
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
note "start: [dict size $start_status] cells and [llength $fillers] filler cells"

remove_fillers
global_route -start_incremental

set touched {}
set added {}

# Add a cell near a place and connect its pins, given as pin and net pairs
proc add_cell {name master x y connections} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $connections {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $net_name]
    }
    [$inst findITerm $pin] connect $net
    lappend ::touched $net_name
  }
  lappend ::added $name
}

# Scan outputs: each chain's end passes through an AND gate with scan_mode ahead of its output buffer, so that
# the output is 0 outside test mode. The chains, their order and the output buffers stay.
set scan_gates {}
for {set bit 0} {$bit < 16} {incr bit} {
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  lassign [$buffer getLocation] x y
  lappend scan_gates [list $bit $buffer $x $y]
}

# Drive the gates from a buffer at the scan_mode pin. Some chains end far from the north edge, and one port
# driver cannot give their gates the slew limit over that wire, so gates more than 50 um from the pin get a
# buffer of their own halfway, shared by gates within 30 um of each other.
set scan_mode_bterm [$block findBTerm scan_mode]
set scan_mode_net [[$scan_mode_bterm getNet] getName]
set pin_box [[lindex [$scan_mode_bterm getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
add_cell eco_scan_mode_root BUFx8_ASAP7_75t_R $root_x $root_y [list A $scan_mode_net Y eco_scan_mode_root_out]
set branches {}
foreach gate $scan_gates {
  lassign $gate bit buffer x y
  if {abs($x - $root_x) + abs($y - $root_y) <= 50000} {
    set gate_mode($bit) eco_scan_mode_root_out
    continue
  }
  set joined -1
  for {set index 0} {$index < [llength $branches]} {incr index} {
    lassign [lindex $branches $index] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= 30000} {
      set joined $index
      break
    }
  }
  if {$joined < 0} {
    set joined [llength $branches]
    lappend branches [list $x $y {}]
  }
  set branch [lindex $branches $joined]
  lset branches $joined 2 [concat [lindex $branch 2] [list [list $bit $x $y]]]
  set gate_mode($bit) eco_scan_mode_branch_${joined}_out
}
for {set index 0} {$index < [llength $branches]} {incr index} {
  set members [lindex $branches $index 2]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member bit x y
    incr sum_x $x
    incr sum_y $y
  }
  set mid_x [expr {($root_x + $sum_x / [llength $members]) / 2}]
  set mid_y [expr {($root_y + $sum_y / [llength $members]) / 2}]
  add_cell eco_scan_mode_branch_$index BUFx4_ASAP7_75t_R $mid_x $mid_y \
    [list A eco_scan_mode_root_out Y eco_scan_mode_branch_${index}_out]
}

# Put each gate in front of its output buffer
foreach gate $scan_gates {
  lassign $gate bit buffer x y
  set input [$buffer findITerm A]
  set chain_net [[$input getNet] getName]
  set gated "eco_scan_out_gated_$bit"
  $input disconnect
  add_cell "eco_scan_out_gate_$bit" AND2x2_ASAP7_75t_R $x $y [list A $chain_net B $gate_mode($bit) Y $gated]
  $input connect [$block findNet $gated]
}

# ID register: the read data's bits 0 and 1 swap values when address 0 is read, so 0x444C_5301 becomes
# 0x444C_5302. A read of address 0 loads exec & ~access_we & (access_addr == 0) into cross_rdata.
set registers "registers.core"
set read_id_terms {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend read_id_terms [register_qn "$registers.access_addr\\\[$bit\\\]\$_DFFE_PP_"]
}
set exec_n [register_qn "$registers.exec\$_SDFF_PP0_"]
set we_n   [register_qn "$registers.access_we\$_DFFE_PP_"]
set bit0 [start_inst "$registers.cross_rdata\\\[0\\\]\$_DFFE_PP_"]
set bit1 [start_inst "$registers.cross_rdata\\\[1\\\]\$_DFFE_PP_"]
set bit0_d [[[$bit0 findITerm D] getNet] getName]
set bit1_d [[[$bit1 findITerm D] getNet] getName]
lassign [$bit0 getLocation] x0 y0
lassign [$bit1 getLocation] x1 y1
set xm [expr {($x0 + $x1) / 2}]
set ym [expr {($y0 + $y1) / 2}]

# Decode address 0 from the inverted address outputs
add_cell eco_id_zero_low  AND4x1_ASAP7_75t_R $xm $ym [list A [lindex $read_id_terms 0] B [lindex $read_id_terms 1] \
  C [lindex $read_id_terms 2] D [lindex $read_id_terms 3] Y eco_id_zero_low_out]
add_cell eco_id_zero_mid  AND4x1_ASAP7_75t_R $xm $ym [list A [lindex $read_id_terms 4] B [lindex $read_id_terms 5] \
  C [lindex $read_id_terms 6] D [lindex $read_id_terms 7] Y eco_id_zero_mid_out]
add_cell eco_id_zero_high AND4x1_ASAP7_75t_R $xm $ym [list A [lindex $read_id_terms 8] B [lindex $read_id_terms 9] \
  C [lindex $read_id_terms 10] D [lindex $read_id_terms 11] Y eco_id_zero_high_out]
add_cell eco_id_zero AND3x1_ASAP7_75t_R $xm $ym [list A eco_id_zero_low_out B eco_id_zero_mid_out C eco_id_zero_high_out \
  Y eco_id_zero_out]

# Qualify it with a read in execution, so that eco_id_select is high in the cycle that loads cross_rdata
add_cell eco_id_read_n NAND2x1_ASAP7_75t_R $xm $ym [list A eco_id_zero_out B $we_n Y eco_id_read_n_out]
add_cell eco_id_select   NOR2x1_ASAP7_75t_R $xm $ym [list A eco_id_read_n_out B $exec_n Y eco_id_select_out]
add_cell eco_id_select_n OR2x2_ASAP7_75t_R  $xm $ym [list A eco_id_read_n_out B $exec_n Y eco_id_select_n_out]

# Clear bit 0 and set bit 1 of the loaded value on an ID read
set bit0_input [$bit0 findITerm D]
set bit1_input [$bit1 findITerm D]
$bit0_input disconnect
$bit1_input disconnect
add_cell eco_id_bit0 AND2x2_ASAP7_75t_R $x0 $y0 [list A $bit0_d B eco_id_select_n_out Y eco_id_bit0_out]
add_cell eco_id_bit1 OR2x2_ASAP7_75t_R  $x1 $y1 [list A $bit1_d B eco_id_select_out Y eco_id_bit1_out]
$bit0_input connect [$block findNet eco_id_bit0_out]
$bit1_input connect [$block findNet eco_id_bit1_out]
note "added: [llength $added] cells: [join $added {, }]"

# Legalize the new cells alone: every start cell is locked meanwhile and gets its status back after
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach name $added {
  set inst [$block findInst $name]
  note "placed: $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# Put back every filler cell that no new cell overlaps
set boxes {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set displaced {}
foreach filler $fillers {
  lassign $filler name master orient fx0 fy0 fx1 fy1
  set overlaps 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$fx0 < $bx1 && $bx0 < $fx1 && $fy0 < $by1 && $by0 < $fy1} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $fx0 $fy0
  $inst setPlacementStatus PLACED
}
note "displaced: [llength $displaced] filler cells: [join [lsort $displaced] {, }]"

# Route the touched nets again: every net that gained or lost a pin
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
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

detailed_route -output_drc $reports/eco_release_drc.rpt -droute_end_iter 64 -verbose 1

# Give the held nets their own wires back
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
set drc_lines [llength [regexp -all -inline -line {^\s*violation type} [read [set drc [open $reports/eco_release_drc.rpt]]]]]
close $drc
note "router: $drc_lines violations left"

# Fill the gaps next to the new cells and connect their supplies
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
set refilled 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr refilled
  }
}
note "refilled: $refilled filler cells"
close $summary

# Hand the database to the final stage
write_db $results/6_1_fill.odb
file copy -force $::env(DLSYNC_SDC) $results/6_1_fill.sdc
