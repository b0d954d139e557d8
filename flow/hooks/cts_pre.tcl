# Before the clock tree

# Price clock wires on M5, where the tree is routed, not at the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree balances the flops alone. Each pin is driven
# by its own clock gate, found as the driver of the pin's net. That gate leaves the tree too, so that the tree
# builder neither balances it as a sink nor rebuilds it, and the SRAM branch is built through it after the tree.
set ::dlsync_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
        || [[$driver getMTerm] getName] ne "GCLK"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "cts: the clock gate [$gate getName] of [$inst getName] drives other pins too"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL"} {
      error "cts: the clock gate [$gate getName] of [$inst getName] has no clock"
    }
    lappend ::dlsync_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName] \
      [[$gate_clock getNet] getName]]
    $iterm disconnect
    $gate_clock disconnect
  }
}
puts "cts: [llength $::dlsync_sram_clock_pins] SRAM clock pins and their clock gates taken off the clock net"

# Let the tree size the clock gates, which are barred elsewhere only so that no new ones appear. Held at
# their synthesized size, the gates drive their branches so slowly that the insertion delay rises by 40 ps.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]

# Build the tree from the flow's buffers, with the router's own options added from the tool settings
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets -buf_list [list $::env(CTS_BUF_LIST)] \
  $::env(DLSYNC_CTS_OPTIONS)]
