# After the power grid

# Place and fix the spare clusters ahead of the design's cells
source $::env(DLSYNC_FLOW_DIR)/spares.tcl
