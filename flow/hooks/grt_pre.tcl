# Before global routing

# Count on four fifths of each layer's tracks, not the platform's three quarters. With a quarter held back,
# about 30 gcell edges scattered over the die came out one or two tracks short, and the detailed route of
# that same global route closed with no violation between signal wires.
set_global_routing_layer_adjustment M2-M7 0.2

# M6 is the only horizontal layer over the SRAMs, which block M1 to M4, so every crossing of a two-SRAM
# block runs on it, and no cell pin lies below it there. Hold back a tenth of its tracks.
set_global_routing_layer_adjustment M6 0.1

# Repair setup first and hold in rounds that stop once the worst hold endpoint stops moving, with the repair's
# own options from the tool settings appended. Without them, one endpoint near the repair's aim resized cells
# all over the die and moved a fifth of them to SLVT (run clock-1).
source $::env(DLSYNC_FLOW_DIR)/repair_rounds.tcl
if {[info commands repair_timing_helper_stock] eq ""} {
  rename repair_timing_helper repair_timing_helper_stock
  proc repair_timing_helper {args} {
    repair_timing_rounds repair_timing_helper_stock {*}$args {*}$::env(DLSYNC_REPAIR_OPTIONS)
  }
}
