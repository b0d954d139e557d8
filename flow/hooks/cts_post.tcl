# After the clock tree

# Time against the built tree, so port budgets follow the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DLSYNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
