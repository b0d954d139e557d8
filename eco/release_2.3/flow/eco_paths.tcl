# Slack on the paths that the release 2.3 change touches

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(DLSYNC_PATHS_MODE)

# Read a database with sign-off's extracted parasitics, the slow corner as SS and the fast one as FF, and
# sign-off's 5% on-chip variation
read_db $::env(DLSYNC_PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(DLSYNC_PATHS_SDC)
source $::env(DLSYNC_FLOW_DIR)/spares_timing.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(DLSYNC_PATHS_SPEF)/SS.spef
read_spef -corner fast $::env(DLSYNC_PATHS_SPEF)/FF.spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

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
  puts [format "eco_paths: %-6s %-40s setup %8s ps  hold %8s ps" $::mode $label $setup $hold]
}

proc pin {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    error "eco_paths: no pin $name"
  }
  return $found
}

# The two spare flops, the read data bits that the change feeds, and the registers whose outputs gained a load
set flops {locked_prev spare_02_flop_0 unlock_flag spare_02_flop_1}
set rdata {11 0 1 2}
set sources {
  locked      {control.locked$_SDFFE_PP0P_}
  tim_strobe  {control.tim_strobe$_SDFF_PP0_}
  wdata[11]   {registers.core.access_wdata[11]$_DFFE_PP_}
}
if {$mode eq "func"} {
  foreach {label flop} $flops {
    report_point "to $label" -to [pin $flop/D]
    report_point "from $label" -from [pin $flop/CLK]
  }
  foreach bit $rdata {
    report_point "to cross_rdata\[$bit\]" -to [pin "registers.core.cross_rdata\\\[$bit\\\]\$_DFFE_PP_/D"]
  }
  foreach {label name} $sources {
    report_point "from $label" -from [pin [string map {[ \\[ ] \\]} $name]/CLK]
  }
} else {
  foreach {label flop} $flops {
    report_point "to $label" -to [pin $flop/SI]
    report_point "from $label" -from [pin $flop/CLK]
  }
}
