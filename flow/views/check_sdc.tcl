# Read-back of the delivered constraints in a plain timer session

set sdc $::env(VIEWS_SDC)
set mode $::env(VIEWS_MODE)

# Read the file as the top will, with no grade in the environment
if {[info exists ::env(DLSYNC_CLK_CORE_PS)]} {
  error "views: DLSYNC_CLK_CORE_PS is set, so the read-back would not show that the file needs none"
}

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design dlsync
puts "views: $mode constraints read against [llength [get_cells *]] instances of $::env(VIEWS_NETLIST)"

# Read the file, keeping every message that the reader gives
set procedures [info procs]
set namespaces [namespace children ::]
set globals [concat [info globals] globals failed message read]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set read [info globals]
set messages [sta::redirect_string_end]
puts -nonewline $messages

# Count the faults: warnings, errors, a read that stopped, procedures that the file defines for itself,
# and any trace of the sign-off procedures
set warnings [regexp -all -line {^Warning} $messages]
set errors [regexp -all -line {^Error} $messages]
if {$failed} {
  puts "views: the read stopped: $message"
  incr errors
}
set defined {}
foreach procedure [info procs] {
  if {$procedure ni $procedures} {
    lappend defined $procedure
  }
}
foreach namespace [namespace children ::] {
  if {$namespace ni $namespaces} {
    lappend defined $namespace
  }
}
if {[llength $defined] > 0} {
  puts "views: $sdc defines procedures of its own: [lsort $defined]"
}
set stream [open $sdc]
set text [read $stream]
close $stream
set traces {}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[string first $word $text] >= 0} {
    lappend traces $word
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  lappend traces source
}
if {[llength $traces] > 0} {
  puts "views: $sdc still names [join $traces {, }]"
}

# Count the Tcl that plain SDC does not need: variables that the file sets, and control commands
set variables {}
foreach name $read {
  if {$name ni $globals} {
    lappend variables $name
  }
}
if {[llength $variables] > 0} {
  puts "views: $sdc sets variables of its own: [lsort $variables]"
}
set commands [lsort -unique [concat \
  [lmap {line word} [regexp -all -inline -line {^\s*(if|set|proc|foreach|for|while|switch|eval|expr|namespace)\s} $text] \
    {set word}] \
  [lmap {line word} [regexp -all -inline {\[\s*(expr|list|set|if|format|string|lindex|concat)\s} $text] {set word}]]]
if {[llength $commands] > 0} {
  puts "views: $sdc holds the Tcl commands [join $commands {, }]"
}

# Check that every clock of the block is defined
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set missing {}
foreach clock {clk_core clk_dfe clk_half clk_reg} {
  if {$clock ni $clocks} {
    lappend missing $clock
  }
}
if {[llength $missing] > 0} {
  puts "views: $sdc defines no clock [join $missing {, }]"
}

# Check that the functional file holds the grade's period: clk_core at it, clk_half at twice it
set periods {}
if {$mode eq "func"} {
  set expected $::env(VIEWS_CLK_CORE_PS)
  if {![string is double -strict $expected]} {
    error "views: the grade's period '$expected' is not a number"
  }
  foreach {clock factor} {clk_core 1 clk_half 2} {
    if {$clock ni $clocks} {
      continue
    }
    set period [get_property [get_clocks $clock] period]
    if {abs($period - $factor * $expected) > 0.001} {
      puts [format "views: %s's period is %.4f ps, not %s ps" $clock $period [expr {$factor * $expected}]]
      lappend periods $clock
    }
  }
}

# Check the test inputs: held at their mode's value, or timed against every clock
set test_inputs {
  func  {scan_en 0 scan_mode 0}
  shift {scan_en timed scan_mode 1}
}
set wrong {}
set scan_en_clocks {}
dict for {port setting} [dict get $test_inputs $mode] {
  set pin [sta::get_port_pin [get_ports $port]]
  set value [sta::pin_case_logic_value $pin]
  if {$setting ne "timed"} {
    if {$value ne $setting} {
      puts "views: $port is held at '$value', not at $setting"
      lappend wrong $port
    }
    continue
  }
  if {$value ne "X"} {
    puts "views: $port is held at $value, not timed"
    lappend wrong $port
    continue
  }
  foreach clock {clk_core clk_dfe clk_half clk_reg} {
    set timed {}
    foreach path_delay {max min} {
      set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $path_delay \
        -group_path_count 1]
      if {[llength $paths] > 0 && [get_name [get_property [lindex $paths 0] startpoint_clock]] eq $clock} {
        lappend timed $path_delay
      }
    }
    if {$timed ne {max min}} {
      puts "views: $port has no setup and hold path to $clock"
      lappend wrong "$port>$clock"
    } else {
      lappend scan_en_clocks $clock
    }
  }
}

set faults [expr {$warnings + $errors + [llength $defined] + [llength $traces] + [llength $missing]
  + [llength $variables] + [llength $commands] + [llength $wrong] + [llength $periods]}]
set stream [open $::env(VIEWS_FIGURES) w]
puts $stream "sdc $mode read back in plain OpenSTA: $warnings warnings, $errors errors,\
  [llength $defined] new procedures, [llength $variables] variables, [llength $commands] Tcl commands,\
  clocks [join $clocks {, }]"
if {$mode eq "func" && "clk_core" in $clocks} {
  puts $stream [format "sdc %s clk_core period %.4f ps (grade %s), read with no DLSYNC_CLK_CORE_PS set" $mode \
    [get_property [get_clocks clk_core] period] $::env(VIEWS_GRADE)]
}
if {[llength $scan_en_clocks] > 0} {
  puts $stream "sdc $mode scan_en timed for setup and hold against [join $scan_en_clocks {, }]"
}
close $stream
if {$faults > 0} {
  puts "views: FAIL $sdc: $warnings warnings, $errors errors, [llength $defined] new procedures,\
    [llength $variables] variables, [llength $commands] Tcl commands, [llength $traces] sign-off names,\
    [llength $missing] missing clocks, [llength $wrong] test inputs wrongly set,\
    [llength $periods] clocks off the grade's period"
  exit 1
}
puts "views: $sdc read back as plain SDC with no warning or error, clocks [join $clocks {, }]"
exit 0
