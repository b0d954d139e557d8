# Clock tree depth

# Count the buffers and inverters between each clock port and its register, gate and SRAM clock pins, passing
# through clock gates. Release 2.2's tree builder stacked two more levels on clk_reg than release 2.1's, all on
# one spot, and added 55 ps of insertion (review item R12), so the depth of clk_reg is bounded here.
set block [ord::get_db_block]

proc depth_walk {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[depth_walk $output [expr {$depth + 1}]]
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend found [list $depth]
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[depth_walk $output $depth]
      }
    } elseif {[$iterm isClocked] || ($pin eq "clk" && [string match fakeram* $master])} {
      lappend found [list $depth]
    }
  }
  return $found
}

set clock_depth_limits [dict create clk_reg $::env(DLSYNC_CLK_REG_DEPTH_MAX)]
set deep {}
foreach port {clk_core clk_half clk_dfe clk_reg} {
  set net [[$block findBTerm $port] getNet]
  set depths [lmap entry [depth_walk $net 0] {lindex $entry 0}]
  set buffers 0
  set counts {}
  foreach depth $depths {
    dict incr counts $depth
  }
  set spread [join [lmap depth [lsort -integer [dict keys $counts]] {format "%d: %d" $depth [dict get $counts $depth]}] ", "]
  set deepest [tcl::mathfunc::max {*}$depths]
  puts [format "clock_depth: %-8s %5d clock pins, %d to %d buffers from the port (%s)" $port [llength $depths] \
    [tcl::mathfunc::min {*}$depths] $deepest $spread]
  if {[dict exists $clock_depth_limits $port] && $deepest > [dict get $clock_depth_limits $port]} {
    lappend deep "$port $deepest levels, bound [dict get $clock_depth_limits $port]"
  }
}
if {[llength $deep] > 0} {
  error "clock_depth: the tree is deeper than its bound: [join $deep {; }]"
}
