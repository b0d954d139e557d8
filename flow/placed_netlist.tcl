# Placed netlist for the equivalence check

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Find the physical-only cells: taps, fillers and decaps carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

# Write the whole placed netlist
write_verilog $::env(PLACED_NETLIST)
puts "placed_netlist: wrote $::env(PLACED_NETLIST)"

# Drop the scan outputs, which the RTL ties off and the stitch drives from the chains
set removed 0
foreach name $::env(PLACED_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name || ([regexp {^(.*)\[[0-9]+\]$} $bit -> base] && $base eq $name)} {
      if {[$bterm getIoType] ne "OUTPUT"} {
        error "placed_netlist: [$bterm getName] is not an output"
      }
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if {$removed == 0 && [llength $::env(PLACED_REMOVE_PORTS)] > 0} {
  error "placed_netlist: no port matches $::env(PLACED_REMOVE_PORTS)"
}

# Write the copy for the check, without the physical-only cells and the removed ports
write_verilog -remove_cells $physical $::env(PLACED_CHECK_NETLIST)
puts "placed_netlist: wrote $::env(PLACED_CHECK_NETLIST) without $removed output bits and [llength $physical] physical-only masters"
