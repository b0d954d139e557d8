# Read-back of the delivered constraints in a plain timer session

set sdc $::env(VIEWS_SDC)
set mode $::env(VIEWS_MODE)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design dlsync
puts "views: $mode constraints read against [llength [get_cells *]] instances of $::env(VIEWS_NETLIST)"

# Read the file, keeping every message that the reader gives
set procedures [info procs]
set namespaces [namespace children ::]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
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

set faults [expr {$warnings + $errors + [llength $defined] + [llength $traces] + [llength $missing]}]
set stream [open $::env(VIEWS_FIGURES) w]
puts $stream "sdc $mode read back in plain OpenSTA: $warnings warnings, $errors errors,\
  [llength $defined] new procedures, clocks [join $clocks {, }]"
close $stream
if {$faults > 0} {
  puts "views: FAIL $sdc: $warnings warnings, $errors errors, [llength $defined] new procedures,\
    [llength $traces] sign-off names, [llength $missing] missing clocks"
  exit 1
}
puts "views: $sdc read back with no warning or error, clocks [join $clocks {, }]"
exit 0
