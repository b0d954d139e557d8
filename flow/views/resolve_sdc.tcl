# Constraints with resolved budget references

set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
set source $::env(VIEWS_SDC_SOURCE)

# Read the layout, and each corner's libraries and parasitics into a scene of its own
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_def $::env(VIEWS_DEF)
foreach corner $corners {
  set spef $::env(VIEWS_SPEF_$corner)
  set stream [open $spef]
  set header [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "views: $spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
puts "views: $mode constraints against [llength [get_cells *]] instances at [join $corners {, }]"

# Find the budgets that count from the mean clock arrival
set stream [open $source]
set text [read $stream]
close $stream
set references {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  dict set references $variable $clock
}
if {[dict size $references] == 0} {
  error "views: $source takes no budget reference from at_mean_arrival"
}

# Read the constraints with the built tree, so that each reference is the register nearest the mean arrival at
# every corner loaded here
set ::clock_tree_built 1
read_sdc $source

set figures [open $::env(VIEWS_FIGURES) w]
set words {}
dict for {variable clock} $references {
  if {![info exists ::$variable]} {
    error "views: reading $source left no variable $variable"
  }
  set value [set ::$variable]
  if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
    error "views: $variable is '$value', not a clock with a reference pin"
  }
  set pin [lindex $value 3]
  set name [get_full_name $pin]

  # Check that the name finds the same pin again, as the delivered file will look it up
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name $found] ne $name} {
    error "views: the reference pin $name of $clock is not found again by its name"
  }
  dict set words $variable "-clock [lindex $value 1] -reference_pin \[get_pins {$name}\]"

  # Note the pin's clock arrival at each corner, midway between early and late
  set notes {}
  foreach corner $corners {
    with_output_to_variable arrival [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
      error "views: no rising arrival of $clock at $name at $corner"
    }
    lappend notes [format "%s %.1f ps" $corner [expr {($early + $late) / 2.0}]]
  }
  set line "sdc $mode $clock reference $name, arrival [join $notes {, }]"
  puts "views: $line"
  puts $figures $line
}
close $figures

# Apply the changes that only the delivered constraints carry. In shift mode scan_en becomes a timed input, so
# that the models hold both shift and capture and the top can time the switch between them. The block itself
# is closed and signed off with scan_en held at 1.
set delivered_edits {
  shift {
    {# Shift through the chains, with the reset synchronizers bypassed for the whole test
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]}
    {# Bypass the reset synchronizers for the whole test. scan_en is left free, so that shift and capture are both
# timed.
set_case_analysis 1 [get_ports scan_mode]}

    {set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]}
    {set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# Budget scan_en against every clock, since it switches all four domains between shift and capture. The chip
# may take 7 ns of the 10 ns cycle to bring it to the pin, and must hold it for 100 ps after each clock's mean
# arrival.
set_input_delay {*}$core_arrival -max 7000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 100 [get_ports scan_en]
set_input_delay {*}$half_arrival -max 7000 -add_delay [get_ports scan_en]
set_input_delay {*}$half_arrival -min 100 -add_delay [get_ports scan_en]
set_input_delay {*}$dfe_arrival -max 7000 -add_delay [get_ports scan_en]
set_input_delay {*}$dfe_arrival -min 100 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_arrival -max 7000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_arrival -min 100 -add_delay [get_ports scan_en]
# Each budget counts from the mean arrival of its own clock, and the top balances those arrivals, so scan_en is
# timed against each clock on that clock's registers only
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks {clk_half clk_dfe clk_reg}]
set_false_path -from [get_clocks clk_half] -through [get_ports scan_en] -to [get_clocks {clk_core clk_dfe clk_reg}]
set_false_path -from [get_clocks clk_dfe] -through [get_ports scan_en] -to [get_clocks {clk_core clk_half clk_reg}]
set_false_path -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks {clk_core clk_half clk_dfe}]}

    {# The functional crossings between asynchronous clocks end on D pins, which scan_en holds unselected. Their
# setup is met at this period, and their hold is met by design only in functional mode.}
    {# The functional crossings between asynchronous clocks end on D pins, which scan_en leaves unselected while
# shifting. Their setup is met at this period. Their hold is met by design only in functional mode, so it is not
# timed in a capture cycle either.}
  }
}
set edited $text
if {[dict exists $delivered_edits $mode]} {
  foreach {old new} [dict get $delivered_edits $mode] {
    set at [string first $old $edited]
    if {$at < 0 || [string first $old $edited [expr {$at + 1}]] >= 0} {
      error "views: $source does not hold exactly once the lines [lindex [split $old \n] 0] ..."
    }
    set edited [string replace $edited $at [expr {$at + [string length $old] - 1}] $new]
  }
  puts "views: [expr {[llength [dict get $delivered_edits $mode]] / 2}] changes made for delivery in $mode mode"
}

# Spell out a command with the references and the values of the variables that the constraints set
proc spell_out {command words values} {
  set spelt ""
  while {[regexp -indices {(\{\*\})?\$(\w+)} $command match expand name]} {
    set variable [string range $command {*}$name]
    append spelt [string range $command 0 [expr {[lindex $match 0] - 1}]]
    if {[lindex $expand 0] >= 0 && [dict exists $words $variable]} {
      append spelt [dict get $words $variable]
    } elseif {[lindex $expand 0] < 0 && [dict exists $values $variable]} {
      append spelt [dict get $values $variable]
    } else {
      append spelt [string range $command {*}$match]
    }
    set command [string range $command [expr {[lindex $match 1] + 1}] end]
  }
  return $spelt$command
}

# Work out arithmetic on plain numbers and lists of plain words, so that a period derived from the grade's is
# written as a number
proc fold_constants {text} {
  while {1} {
    if {[regexp -indices {\[expr \{([-+*/(). 0-9eE]+)\}\]} $text match body]} {
      set value [expr [string range $text {*}$body]]
    } elseif {[regexp -indices {\[list ([^][{}$\\;"]*)\]} $text match body]} {
      set value "{[string range $text {*}$body]}"
    } else {
      return $text
    }
    set text [string replace $text {*}$match $value]
  }
}

# The bodies of an if and the conditions under which each is taken, with an else taken under the condition 1
proc if_branches {command} {
  set words [lrange $command 1 end]
  set branches {}
  while {[llength $words] >= 2} {
    lappend branches [lindex $words 0] [lindex $words 1]
    set words [lrange $words 2 end]
    if {[llength $words] == 0} {
      return $branches
    }
    if {[lindex $words 0] eq "elseif"} {
      set words [lrange $words 1 end]
    } elseif {[lindex $words 0] eq "else" && [llength $words] == 2} {
      lappend branches 1 [lindex $words 1]
      return $branches
    } else {
      break
    }
  }
  error "views: cannot read the if '[lindex [split $command \n] 0]'"
}

# Write every command plainly: leave out the source and the variables, spell out what they held, and keep the
# body of the first branch of each if whose condition holds on the routed block
proc flatten {text words values_name counts_name} {
  upvar $values_name values
  upvar $counts_name counts
  set lines [split $text \n]
  set output {}
  set comments 0
  set index 0
  while {$index < [llength $lines]} {
    set command [lindex $lines $index]
    incr index
    set first [string trim $command]
    if {$first eq "" || [string index $first 0] eq "#"} {
      lappend output $command
      set comments [expr {$first eq "" ? 0 : $comments + 1}]
      continue
    }
    while {![info complete "$command\n"] && $index < [llength $lines]} {
      append command \n [lindex $lines $index]
      incr index
    }
    regexp {^\s*(\S+)} $command -> word
    switch -- $word {
      source {
        dict incr counts dropped
      }
      set {
        if {![regexp {^\s*set\s+(\w+)\s+(.*\S)\s*$} $command -> variable value]} {
          error "views: cannot read the variable in '$command'"
        }
        if {![dict exists $words $variable]} {
          regsub -all {\s*\n\s*} [fold_constants [spell_out $value $words $values]] { } value
          # A value read from outside the file, such as the grade's period from the environment, is written as
          # the read of the constraints took it
          if {[regexp {^\$(::)?[\w:]+(\(\w+\))?$} $value]} {
            set value [set ::$variable]
            if {![string is double -strict $value]} {
              error "views: $variable takes '$value' from outside the constraints, which is not a number"
            }
            puts "views: $variable is $value, as the constraints read it"
          }
          dict set values $variable $value
          dict incr counts variables
        }
      }
      if {
        if {[catch {llength $command}]} {
          error "views: cannot read the if '[lindex [split $command \n] 0]'"
        }
        set branches [if_branches $command]
        set body ""
        set taken 0
        foreach {condition branch} $branches {
          set holds [uplevel #0 [list expr $condition]]
          puts "views: condition {$condition} is [expr {$holds ? "true" : "false"}] on the routed block"
          if {$holds} {
            set body $branch
            set taken 1
            break
          }
        }
        # Leave out the comment right above the if, which speaks of the condition
        set output [lrange $output 0 end-$comments]
        if {$taken} {
          set body [split [string trim $body \n] \n]
          set indent 1000
          foreach line $body {
            if {[string trim $line] ne ""} {
              regexp {^ *} $line spaces
              set indent [expr {min($indent, [string length $spaces])}]
            }
          }
          set body [join [lmap line $body {string range $line $indent end}] \n]
          lappend output {*}[flatten $body $words values counts]
          dict incr counts kept
        } else {
          dict incr counts left
        }
      }
      proc - foreach - for - while - switch - eval - namespace - upvar - global {
        error "views: cannot write plainly the Tcl command $word"
      }
      default {
        lappend output [fold_constants [spell_out $command $words $values]]
      }
    }
    set comments 0
  }
  return $output
}

set values {}
set counts {dropped 0 variables 0 kept 0 left 0}
set output {}
foreach line [flatten [string trimright $edited] $words values counts] {
  if {[string trim $line] eq "" && ([llength $output] == 0 || [lindex $output end] eq "")} {
    continue
  }
  lappend output $line
}
set title [lindex $output 0]
set body [lrange $output 1 end]
set origin "[file tail [file dirname $source]]/[file tail $source]"
set header [list $title \
  "# Generated by make views (flow/views/resolve_sdc.tcl) from $origin, with the port budgets counted" \
  "# from the register clock pins nearest the routed block's mean clock arrival"]
if {[dict exists $delivered_edits $mode]} {
  lappend header "# scan_en is timed here as an input, where the block's own constraints hold it at 1"
}
if {[string first DLSYNC_CLK_CORE_PS $text] >= 0} {
  if {![regexp -line {^create_clock -name clk_core -period (\S+) } [join $body \n] -> period]} {
    error "views: the resolved constraints create no clk_core with a plain period"
  }
  lappend header "# Grade $::env(VIEWS_GRADE): clk_core's period of $period ps and the bounds derived from it are\
    written in"
}
set sdc_text [join [list {*}$header \
  {*}$body \
  "" \
  "# Time the routed block with its built clock trees" \
  "set_propagated_clock \[all_clocks\]"] \n]

# Check that no Tcl is left: no sign-off name, no variable outside a braced name, no control command
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[string first $word $sdc_text] >= 0} {
    error "views: the resolved constraints still name $word"
  }
}
set unbraced $sdc_text
while {[regsub -all {\{[^{}]*\}} $unbraced {} unbraced] > 0} {}
if {[string first "\$" $unbraced] >= 0} {
  error "views: the resolved constraints still read a variable"
}
if {[regexp -line {^\s*(source|set|if|proc|foreach|for|while)\s} $sdc_text -> word]} {
  error "views: the resolved constraints still hold the Tcl command $word"
}
set stream [open $::env(VIEWS_SDC) w]
puts $stream $sdc_text
close $stream
puts "views: $mode constraints written to $::env(VIEWS_SDC), [dict get $counts dropped] lines left out,\
  [dict size $words] references resolved, [dict get $counts variables] variables spelt out,\
  [dict get $counts kept] conditional blocks kept and [dict get $counts left] left out"
