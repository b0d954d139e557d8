# Hold buffers by the ends they serve

source [file join [file dirname [info script]] load_layout.tcl]

if {[catch {load_layout hold_report} message]} {
  puts "hold_report: FAIL cannot load the layout: $message"
  exit 2
}
set pattern $::env(CHECK_HOLD_PATTERN)
set table $::env(CHECK_TABLE)
set corner $::env(CHECK_CORNER)

# Name a path's launch and capture clocks
proc path_clocks {path} {
  set start [get_property $path startpoint_clock]
  set end [get_property $path endpoint_clock]
  set start_name [expr {$start eq "" ? "none" : [get_name $start]}]
  set end_name [expr {$end eq "" ? "none" : [get_name $end]}]
  return "$start_name>$end_name"
}

# Give the worst hold path of the session's corner and mode
set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "hold_report: FAIL no hold path is timed at $corner"
  exit 2
}
set worst [lindex $paths 0]
puts [format "HOLD_WNS corner=%s slack_ps=%.2f endpoint=%s clocks=%s" $corner [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]] [path_clocks $worst]]
if {$table eq ""} {
  exit 0
}

# Sum the standard-cell area, leaving out SRAMs and the cells that carry no logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set physical 0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr physical
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp $pattern [$inst getName]]} {
    lappend hold_buffers [list [$inst getName] $name $area]
  }
}
puts [format "hold_report: %d standard cells of %.2f um2, %d tap, fill and decap cells left out" \
  $cell_count $cell_area $physical]
puts "hold_report: [llength $hold_buffers] cells named as hold buffers ($pattern)"

# Refuse a name pattern that takes in cells other than buffers
set strangers {}
foreach entry $hold_buffers {
  lassign $entry name master
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
    lappend strangers "$name ($master)"
  }
}
if {[llength $strangers] > 0} {
  puts "hold_report: FAIL cannot run: [llength $strangers] cells named as hold buffers are no buffers, such as\
    [lindex $strangers 0]"
  exit 2
}
puts [format "HOLD_AREA cells=%d area_um2=%.4f buffers=%d" $cell_count $cell_area [llength $hold_buffers]]

# Collect the timing ends behind a net: SRAM and register inputs and output ports, through any logic
set sequential {^(SDF|DFF|DLL|DHL|ICG)}
proc net_ends {net seen_name ends_name} {
  upvar $seen_name seen
  upvar $ends_name ends
  if {[dict exists $seen [$net getName]]} {
    return
  }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend ends [list sram [$inst getName] $pin]
    } elseif {[regexp $::sequential [$master getName]]} {
      lappend ends [list [expr {[string match SDFH* [$master getName]] && $pin eq "SI" ? "scan" : "data"}] \
        [$inst getName] $pin]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          net_ends [$output getNet] seen ends
        }
      }
    }
  }
}

# Give the launch and capture clocks of the worst hold path into an end
proc clock_pair {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [path_clocks [lindex $paths 0]]
}

# Follow each buffer's output through further hold buffers to the timing ends behind it
set stream [open $table w]
puts $stream "buffer\tmaster\tarea_um2\tends"
set unserved 0
foreach entry $hold_buffers {
  lassign $entry name master area
  set outputs {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[llength $outputs] != 1} {
    puts "hold_report: FAIL hold buffer $name drives [llength $outputs] nets"
    exit 2
  }
  set seen {}
  set ends {}
  net_ends [lindex $outputs 0] seen ends
  set kinds {}
  foreach end $ends {
    lassign $end kind inst pin
    if {$kind eq "data"} {
      set kind [clock_pair [get_pins "[get_full_name [get_cells $inst]]/$pin"]]
    } elseif {$kind eq "port"} {
      set kind "port:[clock_pair [get_ports $inst]]"
    }
    dict incr kinds $kind
  }
  if {[dict size $kinds] == 0} {
    incr unserved
    dict set kinds none 1
  }
  puts $stream "$name\t$master\t[format %.4f $area]\t[join [lmap {kind count} $kinds {string cat $kind = $count}] ,]"
}
close $stream
puts "hold_report: wrote $table, $unserved buffers reach no timing end"
exit 0
