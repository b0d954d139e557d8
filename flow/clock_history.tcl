# History registers ahead of the products

set block [ord::get_db_block]

# The resampler's history registers feed only its products, which fail after the tree. The tree builder lines
# history_gate up with the ungated flops by delay buffers that drive the gate alone. Take those out, so that the
# history branch leads by their delay. The lead comes out of the setup slack of the paths into the history
# registers, so it is bounded by half of that slack at this grade's period, and by 50 ps at most, which
# leaves the scan hold paths out of the history (16 ps before repair in release 2.2) to a few hold buffers.
# Release 2.2 had 170 ps into history at 941.2 ps; at 888.9 ps about 120 ps was expected (review item DR-30).
set history_gate_pattern resampler.history_gate.*
set history_register_pattern {^resampler\.history\\?\[}
set history_lead_limit 50.0

# Bound the lead by the slack into the history registers
set history_inputs {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $history_register_pattern $name] && [$inst findITerm D] ne "NULL"} {
    lappend history_inputs [get_pins [string map {[ \\[ ] \\]} $name]/D]
  }
}
if {[llength $history_inputs] == 0} {
  error "clock_history: no history register matches $history_register_pattern"
}
set history_path [lindex [find_timing_paths -path_delay max -to $history_inputs -group_path_count 1] 0]
set history_slack [expr {[$history_path slack] * 1e12}]
set history_lead_max [expr {min($history_lead_limit, $history_slack / 2.0)}]
puts [format "clock_history: %d history registers keep %.1f ps of setup slack at the slow corner (worst %s), so the lead is bounded at %.1f ps" \
  [llength $history_inputs] $history_slack [get_full_name [$history_path endpoint]] $history_lead_max]

proc history_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Find the gates
set history_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $history_gate_pattern [$inst getName]]} {
    lappend history_gates $inst
  }
}
if {[llength $history_gates] == 0} {
  error "clock_history: no clock gate matches $history_gate_pattern"
}

# Bypass each gate's delay buffers, nearest first, while the lead stays within the bound
foreach gate $history_gates {
  set clock_pin [$gate findITerm CLK]
  set start [history_arrival [$gate getName]/CLK]
  set removed {}
  while {1} {
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set upper [[$buffer findITerm A] getNet]
    set lead [expr {$start - [history_arrival [$buffer getName]/A]}]
    if {$upper eq "NULL" || $lead > $history_lead_max} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    lappend removed "[$buffer getName] ([[$buffer getMaster] getName])"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  puts [format "clock_history: %s at %.1f ps, was %.1f ps (slow), bypassed %s" [$gate getName] \
    [history_arrival [$gate getName]/CLK] $start [expr {[llength $removed] ? [join $removed ", "] : "nothing"}]]
}
