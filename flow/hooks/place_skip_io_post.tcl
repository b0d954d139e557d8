# After the first global placement

# Stitch the scan chains by location
if {$::env(DLSYNC_SCAN)} {
  source $::env(DLSYNC_FLOW_DIR)/scan_stitch.tcl
} else {
  puts "placement: scan stitch left out (DLSYNC_SCAN is 0)"
}

# Join the supply pins of the lockup latches that the stitch added
global_connect
