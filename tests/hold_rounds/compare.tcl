# Hold repair at global route, in one call or in rounds

# Repairs hold on the tree stage's database with global-route parasitics, as the global route stage does,
# once in a single call and once in rounds, each from the same start, and prints the buffers and the worst
# hold slack of each. DLSYNC_HOLD_STYLE is "single" or "rounds".
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DLSYNC_FLOW_DIR)/hooks/grt_pre.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# Start
set margin $::env(HOLD_SLACK_MARGIN)
set before [llength [get_cells -quiet hold*]]
set start [worst_slack -min]

# Repair
if {$::env(DLSYNC_HOLD_STYLE) eq "single"} {
  repair_timing -hold -hold_margin $margin {*}$::env(DLSYNC_REPAIR_OPTIONS)
} else {
  proc hold_only {args} {
    if {[lsearch -exact $args -setup] < 0} {
      repair_timing {*}$args
    }
  }
  repair_timing_rounds hold_only -hold_margin $margin {*}$::env(DLSYNC_REPAIR_OPTIONS)
}
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
puts [format "hold_compare: %s: worst hold %.2f ps before, %.2f ps after, %d hold buffers added, %d endpoints under %s ps" \
  $::env(DLSYNC_HOLD_STYLE) $start [worst_slack -min] [expr {[llength [get_cells -quiet hold*]] - $before}] [llength $ends] $margin]
