# Synthesis with gatesyn

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT_DIR)
set threads   $::env(SYNTH_THREADS)
file mkdir $out_dir

# Read the slow corner, LVT first so that it sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar the flop without a scan twin and the platform's barred cells
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $threads

# Gate the clocks of registers that load under an enable with the kit's clock gate, which is barred elsewhere.
# gatesyn ties the gate's test enable to 0; the scan swap of the flow puts it on scan_en.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_dont_use -unless_named $::env(SYNTH_CLOCK_GATE)
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# Keep every register of the text for the RTL check of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart only for the count by unit
set counting [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""}]
if {$counting} {
  set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

# Read the sources
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "synth: keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Keep the reset synchronizers' test bypass as built, so that the raw reset reaches only its synchronizer
set reset_bypass [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R" *]
puts "synth: keeping [llength $reset_bypass] reset bypass cells"
set_dont_touch $reset_bypass

# Count the units and stop there
if {$counting} {
  synthesize
  report_cell_usage > $out_dir/unit_usage.txt
  exit
}

# Build with the stages that guide the equivalence check. High effort also builds at the default effort and keeps
# the better of the two; at the default, a one-line RTL change moved the area by up to 32 um2, more than the
# utilization tolerance leaves for spares.
synthesize -effort high -stages $out_dir/stages

# Write the netlist and the reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/checks.txt
