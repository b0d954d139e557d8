# History registers ahead of the products

set block [ord::get_db_block]

# The resampler's history registers feed only its products, which fail after the tree, while the paths into
# them keep over 170 ps of setup slack. The tree builder lines history_gate up with the ungated flops by
# delay buffers that drive the gate alone. Take those out, so that the history branch leads by their delay.
# The bound of 50 ps at the slow corner, about half that at the fast one, leaves the scan hold paths out of the
# history (16 ps before repair) to a few hold buffers.
set history_gate_pattern resampler.history_gate.*
set history_lead_max     50.0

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
