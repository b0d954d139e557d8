# Slack on the paths that the release 1.1 ECO touches

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(DLSYNC_PATHS_MODE)

# Read a database with sign-off's extracted parasitics, the slow corner as SS and the fast one as FF
read_db $::env(DLSYNC_PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(DLSYNC_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(DLSYNC_PATHS_SPEF)/SS.spef
read_spef -corner fast $::env(DLSYNC_PATHS_SPEF)/FF.spef

proc slack_of {corner kind args} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $kind {*}$args] 0]
  if {$path eq ""} {
    return "-"
  }
  return [format "%.1f" [get_property $path slack]]
}

# Report setup at the slow corner and hold at the fast one, in ps
proc report_point {label args} {
  set setup [slack_of slow max {*}$args]
  set hold  [slack_of fast min {*}$args]
  puts [format "eco_paths: %-6s %-44s setup %8s ps  hold %8s ps" $::mode $label $setup $hold]
}

# Find a register of the registers unit by its name in the database
set block [ord::get_db_block]
proc register {name} {
  set inst [$::block findInst "registers.core.$name"]
  if {$inst eq "NULL"} {
    error "eco_paths: no register registers.core.$name"
  }
  return [sta::find_instance [$inst getName]]
}

if {$mode eq "func"} {
  # Read data bits that the ID change patches, and the registers whose outputs gained a load
  foreach bit {0 1} {
    set flop [register "cross_rdata\\\[$bit\\\]\$_DFFE_PP_"]
    report_point "to cross_rdata\[$bit\]" -to [sta::find_pin "[get_full_name $flop]/D"]
  }
  report_point "from exec" -from [register "exec\$_SDFF_PP0_"]
  report_point "from access_we" -from [register "access_we\$_DFFE_PP_"]
  for {set bit 0} {$bit < 12} {incr bit} {
    report_point "from access_addr\[$bit\]" -from [register "access_addr\\\[$bit\\\]\$_DFFE_PP_"]
  }
} else {
  # Scan outputs, whose chains now end in a gate
  for {set bit 0} {$bit < 16} {incr bit} {
    report_point "to scan_out\[$bit\]" -to [get_ports "scan_out\[$bit\]"]
  }
}
