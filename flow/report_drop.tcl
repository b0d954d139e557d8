# Supply drop of the routed layout

set results $::env(DLSYNC_DROP_RESULTS)
set reports $::env(DLSYNC_DROP_REPORTS)
set mode $::env(DLSYNC_DROP_MODE)
file mkdir $reports
set summary [open $reports/drop_$mode.txt w]

proc note {line} {
  puts "drop: $line"
  puts $::summary $line
}

# Views and supply of the mode. The stock mode repeats the flow's final report: slow corner, default activity,
# the slow supply and no SRAM power beyond Liberty's. The workload mode takes the corner, supply and SRAM power of
# sign-off's drop analysis and each pin's activity from the workload run on the final netlist.
# The fast corner is read in the stock mode too, because the final report's slow-corner power changes with it
# (71.8 mW without it, 77.4 mW with it, run ir-1).
# The final SDC names the slow library in its driving cells, so the typical corner reads the flow's input SDC.
if {$mode eq "stock"} {
  set corners [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
  set supply [dict get $::env(PWR_NETS_VOLTAGES) VDD]
  set sdc $results/6_final.sdc
} elseif {$mode eq "workload"} {
  set corners [list typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
  set supply $::env(TC_VOLTAGE)
  set sdc $results/1_2_yosys.sdc
} else {
  error "DLSYNC_DROP_MODE is stock or workload, not $mode"
}
define_corners {*}[dict keys $corners]
dict for {corner libs} $corners {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
set corner [lindex $corners 0]
set libs [lindex $corners 1]

# Routed database, extracted wires and the layers' resistance, as in the final report
read_db $results/6_final.odb
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DLSYNC_FLOW_DIR)/hooks/final_report_pre.tcl
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
note "mode $mode, corner $corner, supply $supply V, [llength $libs] Liberty files, $results, [file tail $sdc]"

# Read the workload's activity, which must reach every pin. Pins of the clock tree ahead of the gates keep the
# constraints' clock, which the workload runs at.
if {$mode eq "workload"} {
  read_saif -scope $::env(DLSYNC_DROP_SCOPE) $::env(DLSYNC_DROP_SAIF)
  set pins 0
  set clocked 0
  set missing {}
  foreach pin [get_pins -hierarchical *] {
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock"} {
      incr clocked
    } elseif {$origin ne "saif"} {
      lappend missing [get_full_name $pin]
    }
  }
  note "activity of [expr {$pins - $clocked - [llength $missing]}] of $pins pins from $::env(DLSYNC_DROP_SAIF),\
    $clocked clock pins at the constraints' periods"
  if {$pins == 0 || [llength $missing] > 0} {
    error "no workload activity on [llength $missing] pins, such as [lrange $missing 0 4]"
  }
}
report_power -scene $corner

# Power of each cell, with the specification's assumed power added on each SRAM in the workload mode
set block [ord::get_db_block]
set scene [sta::find_scene $corner]
set assumed {}
if {$mode eq "workload"} {
  set assumed $::env(DLSYNC_MACRO_MW)
}
set power [dict create]
set table [open $reports/drop_${mode}_power.tsv w]
puts $table "instance\tmaster\tx_um\ty_um\twatts"
set dbu [$block getDbUnitsPerMicron]
set logic 0.0
set srams 0.0
set added 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set watts [lindex [sta::instance_power $cell $scene] 3]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    set srams [expr {$srams + $watts}]
    if {[dict exists $assumed $master]} {
      set extra [expr {[dict get $assumed $master] * 1e-3}]
      set watts [expr {$watts + $extra}]
      set added [expr {$added + $extra}]
      set_pdnsim_inst_power -inst $name -power $watts
    }
  } else {
    set logic [expr {$logic + $watts}]
  }
  set box [[$block findInst $name] getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  dict set power $name [list $watts {*}$centre]
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%.6g" $name $master {*}$centre $watts]
}
close $table
note [format "power %.2f mW: logic %.3f mW, SRAMs %.3f mW from Liberty and %.3f mW assumed" \
  [expr {($logic + $srams + $added) * 1e3}] [expr {$logic * 1e3}] [expr {$srams * 1e3}] [expr {$added * 1e3}]]

# Feed each net at its block pins, as the parent will. Without pins the analysis would make up a pattern of bumps.
foreach net {VDD VSS} {
  set shapes 0
  set layers {}
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        incr shapes
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {$shapes == 0} {
    error "$net has no pin shapes to be fed at"
  }
  note "$net fed at its $shapes pin shapes on [lsort -unique $layers]"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Find each net's worst cell pin and the power drawn within 2 um of it
foreach {net level} [list VDD $supply VSS 0.0] {
  analyze_power_grid -net $net -corner $corner -voltage_file $reports/drop_${mode}_$net.csv

  set stream [open $reports/drop_${mode}_$net.csv]
  gets $stream
  set worst {}
  set worst_drop -1.0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {abs($level - $volts)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $instance $terminal $layer $x $y]
    }
  }
  close $stream
  if {$worst eq {}} {
    error "analyze_power_grid wrote no cell pin of $net"
  }
  lassign $worst instance terminal layer x y

  set near 0
  set near_watts 0.0
  dict for {name entry} $power {
    lassign $entry watts cx cy
    if {hypot($cx - $x, $cy - $y) <= 2.0} {
      incr near
      set near_watts [expr {$near_watts + $watts}]
    }
  }
  note [format "%s worst %.2f mV (%.2f%%) at %s/%s (%.3f, %.3f) %s, %d cells within 2 um drawing %.1f uW" \
    $net [expr {$worst_drop * 1e3}] [expr {100.0 * $worst_drop / $supply}] $instance $terminal $x $y $layer \
    $near [expr {$near_watts * 1e6}]]
}
close $summary
