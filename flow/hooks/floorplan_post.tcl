# After the floorplan

# Swap the flops for their scan twins
if {$::env(DLSYNC_SCAN)} {
  source $::env(DLSYNC_FLOW_DIR)/scan_swap.tcl
} else {
  puts "floorplan: scan swap left out (DLSYNC_SCAN is 0)"
}
