# Timing model of one mode and corner

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Refuse a library of another corner. With several corners loaded, the fast model would get the slow
# clock-to-output and hide hold misses at the top.
foreach library $::env(VIEWS_LIBS) {
  if {![string match "*_${corner}_*" [file tail $library]] && ![string match "fakeram*" [file tail $library]]} {
    error "views: $library is not a $corner library"
  }
}

# Read the corner's libraries and the routed database
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# Stop on a cell without timing, which the model would leave out silently
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    error "views: no $corner library holds $name"
  }
}
puts "views: [dict size $masters] masters, each in a $corner library"

# Read the mode's delivered constraints without the port driving cell, so that no arc holds that cell's delay
read_sdc $::env(VIEWS_SDC)
source [file join [file dirname [info script]] .. spares_timing.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# Stop on a driver whose loads have no extracted wire, since the parasitics are then of another layout
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "views: no pin or port $name, as the annotation report names it"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    puts "views: $name drives loads but has no extracted wire"
    incr missing
  }
}
if {$missing > 0} {
  error "views: $missing loaded drivers lack parasitics in $::env(VIEWS_SPEF)"
}
puts "views: $corner parasitics cover every loaded driver ($listed unloaded drivers without wire)"

# Name a path's ends and clocks
proc path_text {path} {
  set start [get_property $path startpoint_clock]
  return [format "%.1f ps from %s to %s (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$start eq "" ? "none" : [get_name $start]}] [get_name [get_property $path endpoint_clock]]]
}

# Note the slack with the inputs undriven, as the model sees them. An input's hold then rests on its minimum
# input delay alone, without the driving cell's delay, so the worst input paths are listed as well.
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps with undriven inputs" $mode $corner \
  [worst_slack -max] [worst_slack -min]]
set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
puts "views: $mode $corner worst setup [path_text [lindex $setup 0]]"
set inner [find_timing_paths -path_delay min -from [all_registers -clock_pins] -group_path_count 1 -sort_by_slack]
puts "views: $mode $corner worst hold inside the block [path_text [lindex $inner 0]]"
set inputs [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack]
foreach path $inputs {
  puts "views: $mode $corner hold from an undriven input [path_text $path]"
}
report_checks -path_delay min -from [all_inputs] -fields {slew cap} -digits 2

# Note the slack of scan_en where the mode times it
foreach {path_delay check} {max setup min hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0} {
    puts "views: $mode $corner scan_en $check [path_text [lindex $paths 0]]"
  }
}

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name dlsync $::env(VIEWS_LIB)
puts "views: $mode $corner timing model written to $::env(VIEWS_LIB)"

# Drive the inputs again as the constraints do, which gives the block's slack as sign-off times it
read_sdc $::env(VIEWS_DRIVE_SDC)
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps with the driven inputs of the constraints" \
  $mode $corner [worst_slack -max] [worst_slack -min]]
set inputs [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1 -sort_by_slack]
puts "views: $mode $corner hold from a driven input [path_text [lindex $inputs 0]]"
