# Spare flops timed as clocked

# The constraints take each spare gate's output as unknown, which sign-off's timer follows. The router's timer
# still takes the tied enable as a constant that stops the clock, so here the enable is taken as unknown too,
# and the repairs see the scan paths out of the spare flops.
set spare_enables [get_pins -quiet spare_*_gate/ENA]
if {[llength $spare_enables] > 0} {
  set_logic_dc $spare_enables
}
