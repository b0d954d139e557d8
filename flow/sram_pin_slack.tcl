# Setup slack into the SRAM input pins

# Give the worst setup slack into any SRAM input pin at the slow corner, with its pin and startpoint. Every such
# input comes from a register, and the macro's clock advance takes from this slack what it gives to the read
# paths, so the group is read apart from the others (review item DR-29).
proc sram_pin_slack {} {
  set inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~fakeram*" *] -filter "direction==input"]
  set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {expr {[get_name $pin] eq "clk" ? "" : $pin}}] ""]
  if {[llength $inputs] == 0} {
    error "sram_pin_slack: no SRAM input pin found"
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $inputs -group_path_count 1] 0]
  format "SRAM input pins: worst setup slack %.1f ps at %s from %s" [expr {[$path slack] * 1e12}] \
    [get_full_name [$path endpoint]] [get_full_name [$path startpoint]]
}
