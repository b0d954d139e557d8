# After the clock tree

# Let the resampler's history registers lead the products that read them
source $::env(DLSYNC_FLOW_DIR)/clock_history.tcl

# Hang the SRAMs back on the register tree, ahead of the flops
source $::env(DLSYNC_FLOW_DIR)/clock_sram.tcl

# Pad clk_half at its root to clk_core's insertion delay
source $::env(DLSYNC_FLOW_DIR)/clock_half.tcl

# Order each scan chain by clock leaf, now that the leaves exist
if {$::env(DLSYNC_SCAN)} {
  source $::env(DLSYNC_FLOW_DIR)/scan_reorder.tcl
}

# Keep the spare gates and flops as placed, now that the tree and chains reach them
source $::env(DLSYNC_FLOW_DIR)/spares_keep.tcl

# Time against the built tree, so port budgets follow the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DLSYNC_SDC)
source $::env(DLSYNC_FLOW_DIR)/spares_timing.tcl
set_propagated_clock [all_clocks]

# Leave scan_en free for the rest of the flow. The constraints hold it at 0, which makes its buffer tree a
# constant net whose slews no repair sees, while sign-off judges them.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair slews and loads on scan_mode with the port free, then hold it at 0 again. Both modes hold it
# constant, which hides its net to the scan output gates and reset bypasses from repair, while sign-off
# judges its slews.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

# List the failing setup paths ahead of repair, for the run records
set ::env(DLSYNC_UNREPAIRED_REPORT) $::env(DLSYNC_REPORTS)/cts_unrepaired.tsv
source $::env(DLSYNC_FLOW_DIR)/report_unrepaired.tcl

# Repair setup and hold at both corners, then legalize. Hold is repaired in one call here: in rounds, the
# repair stopped with 91 endpoints under the margin, which the routed ECO then took 324 buffers to mend (run
# route-22).
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Report the tree
set ::env(DLSYNC_CLOCK_REPORT) $::env(DLSYNC_REPORTS)/clock_tree_cts.txt
source $::env(DLSYNC_FLOW_DIR)/clock_report.tcl

# Check the depth of each clock's tree
source $::env(DLSYNC_FLOW_DIR)/clock_depth.tcl
