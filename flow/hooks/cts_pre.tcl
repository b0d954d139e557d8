# Before the clock tree

# Price clock wires on M5, where the tree is routed, not at the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree balances the flops alone. The SRAMs go back
# on the built tree ahead of the flops.
set ::dlsync_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend ::dlsync_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::dlsync_sram_clock_pins] SRAM clock pins taken off their clock net"

# Let the tree size the clock gates, which are barred elsewhere only so that no new ones appear. Held at
# their synthesized size, the gates drive their branches so slowly that the insertion delay rises by 40 ps.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]

# Build the tree from the flow's buffers, with the router's own options added from the tool settings
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets -buf_list [list $::env(CTS_BUF_LIST)] \
  $::env(DLSYNC_CTS_OPTIONS)]
