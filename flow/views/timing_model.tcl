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

# Note the block's own slack at this corner
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name dlsync $::env(VIEWS_LIB)
puts "views: $mode $corner timing model written to $::env(VIEWS_LIB)"
