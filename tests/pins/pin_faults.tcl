# Pin checks on planted faults

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_place_gp_skip_io.odb 2_floorplan.sdc

set flow $::env(DLSYNC_FLOW_DIR)
set pin_table_file $::env(DLSYNC_PIN_TABLE)
set work [file join $::env(DLSYNC_REPORTS) pin_faults]
file mkdir $work

# Write a copy of the table with one line changed by a command
proc planted_table {name script} {
  set source [open $::env(DLSYNC_PIN_TABLE)]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set path [file join $::pin_work $name.csv]
  set out [open $path w]
  foreach line $lines {
    set line [apply [list line $script] $line]
    if {$line ne ""} {
      puts $out $line
    }
  }
  close $out
  return $path
}
set ::pin_work $work

# Run the pin script and the check after the pin placer, and note which failed
proc run_case {name path {move ""}} {
  set ::env(DLSYNC_PIN_TABLE) $path
  set script [catch {uplevel #0 [list source $::env(DLSYNC_FLOW_DIR)/pins.tcl]} message]
  if {$script} {
    puts "pin_faults: $name: the pin script failed: $message"
    return script
  }
  if {$move ne ""} {
    place_pin {*}$move
  }
  if {[catch {uplevel #0 [list source $::env(DLSYNC_FLOW_DIR)/hooks/io_placement_post.tcl]} message]} {
    puts "pin_faults: $name: the check after the pin placer failed: $message"
    return hook
  }
  puts "pin_faults: $name: both passed"
  return none
}

set missing [planted_table missing {expr {[string match dfe_valid,* $line] ? "" : $line}}]
set outside [planted_table outside {
  expr {[string match dfe_valid,* $line] ? [regsub {^(dfe_valid,INPUT,west,M4,[^,]+,)[^,]+} $line {\160.000}] : $line}
}]

set results [list \
  good    none   [run_case good $pin_table_file] \
  missing script [run_case missing $missing] \
  outside script [run_case outside $outside] \
  moved   hook   [run_case moved $pin_table_file {-pin_name dfe_valid -layer M4 -location {0.042 127.692} -pin_size {0.084 0.024}}]]
set ::env(DLSYNC_PIN_TABLE) $pin_table_file

# Each case must fail where it was planted
set wrong 0
foreach {name expected got} $results {
  if {$expected ne $got} {
    puts "pin_faults: $name should fail at '$expected', failed at '$got'"
    incr wrong
  }
}
if {$wrong} {
  error "pin_faults: FAIL $wrong of [expr {[llength $results] / 3}] cases"
}
puts "pin_faults: PASS every planted fault failed its check, and the pin table passed both"
