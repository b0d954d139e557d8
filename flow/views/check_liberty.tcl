# Read-back of one mode's timing models

set figures [open $::env(VIEWS_FIGURES) w]
proc report {figures text} {
  puts "views: $text"
  puts $figures $text
}

# Read each corner's model into its own scene, as the top reads them
set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
set libraries $::env(VIEWS_LIBS)
if {[llength $corners] != [llength $libraries]} {
  error "views: [llength $corners] corners and [llength $libraries] libraries"
}
define_corners {*}$corners
foreach corner $corners library $libraries {
  read_liberty -corner $corner $library
}

# Compare the pins of every model with the abstract's signal pins
set stream [open $::env(VIEWS_LEF)]
set lef_pins {}
foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $stream]] {
  if {$name ni {VDD VSS}} {
    lappend lef_pins $name
  }
}
set lef_pins [lsort $lef_pins]
close $stream
foreach corner $corners {
  set pins {}
  set buses {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells dlsync_${mode}_$corner/dlsync]] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  if {[lsort $pins] ne $lef_pins} {
    error "views: the $mode $corner model's pins differ from the abstract's"
  }
}
report $figures "liberty $mode pins [llength $lef_pins] in every corner, as in the abstract"

# Wrap the block in a small design, one port for each of its pins
set directions {}
set widths {}
foreach pin [get_lib_pins -of_objects [get_lib_cells dlsync_${mode}_[lindex $corners 0]/dlsync]] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} {
    continue
  }
  set name [get_full_name $pin]
  set base $name
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  dict set directions $base [get_property $pin direction]
  if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} {
    dict set widths $base [expr {$bit + 1}]
  }
}
set wrapper [file join $::env(VIEWS_WORK) dlsync_view_check_$mode.v]
set stream [open $wrapper w]
puts $stream "module dlsync_view_check ([join [dict keys $directions] {, }]);"
set connections {}
dict for {base direction} $directions {
  set width [dict get $widths $base]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
puts $stream "  dlsync block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design dlsync_view_check

# Time every port against its clock at the block's edge, with one period for all, so that a figure is a
# clock-to-output time or a setup or hold time at the port
set period 10000.0
foreach clock {clk_core clk_half clk_dfe clk_reg} {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
set mode_groups {
  func {
    tim      clk_core output {tim_*}
    fft      clk_half output {fft_*}
    reg_out  clk_reg  output {reg_ack reg_rdata[*]}
    dfe      clk_dfe  input  {dfe_*}
    reg_in   clk_reg  input  {reg_req reg_we reg_addr[*] reg_wdata[*]}
  }
  shift {
    scan_out clk_core output {scan_out[*]}
    scan_in  clk_core input  {scan_in[*]}
    rst_core clk_core input  {rst_core_n}
    rst_half clk_half input  {rst_half_n}
    rst_dfe  clk_dfe  input  {rst_dfe_n}
    rst_reg  clk_reg  input  {rst_reg_n}
    scan_en  clk_core input  {scan_en}
    scan_en  clk_half input  {scan_en}
    scan_en  clk_dfe  input  {scan_en}
    scan_en  clk_reg  input  {scan_en}
  }
}
set groups [dict get $mode_groups $mode]
set clock_counts {}
foreach {group clock direction patterns} $groups {
  if {$direction eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_input_delay 0 -clock $clock -add_delay [get_ports $patterns]
    dict incr clock_counts $patterns
  }
}

# Give an input that is timed against several clocks its setup and hold at each. Every clock has one period and
# waveform here, so the worst path to a clock is the same whichever clock the delay names.
proc worst_slack {direction ports clock corner path_delay each} {
  if {$direction eq "output"} {
    set ends [list -to $ports]
  } elseif {$each} {
    set ends [list -from $ports -to [get_clocks $clock]]
  } else {
    set ends [list -from $ports]
  }
  set path_ends [find_timing_paths {*}$ends -scenes $corner -path_delay $path_delay -group_path_count 1]
  if {[llength $path_ends] == 0} {
    error "views: no timed path [lindex $ends 0] [get_full_name [lindex $ports 0]] to $clock at $corner"
  }
  return [get_property [lindex $path_ends 0] slack]
}

set figure {}
foreach corner $corners {
  foreach {group clock direction patterns} $groups {
    set ports [get_ports $patterns]
    set each [expr {[dict exists $clock_counts $patterns] && [dict get $clock_counts $patterns] > 1}]
    set late [worst_slack $direction $ports $clock $corner max $each]
    set early [worst_slack $direction $ports $clock $corner min $each]
    if {$direction eq "output"} {
      dict set figure $corner $group late [expr {$period - $late}]
      dict set figure $corner $group early $early
      report $figures [format "liberty %s %s %-8s %-8s clock-to-output %6.1f ps late, %6.1f ps early" \
        $mode $corner $clock $group [expr {$period - $late}] $early]
    } else {
      report $figures [format "liberty %s %s %-8s %-8s setup %6.1f ps, hold %6.1f ps" \
        $mode $corner $clock $group [expr {$period - $late}] [expr {-$early}]]
    }
  }
}

# Read the clock pins' insertion and minimum period from each model's text, and the checks of every input
foreach corner $corners library $libraries {
  set stream [open $library]
  set pin ""
  set kind ""
  set related ""
  set clock_figures {}
  set checks {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : ((setup|hold)_rising);} $line -> check]} {
      dict lappend checks $pin "$check $related"
    } elseif {[regexp {timing_type : (minimum_period|min_clock_tree_path|max_clock_tree_path);} $line -> kind]} {
    } elseif {$kind ne "" && [regexp {values\("([-0-9.]+)} $line -> value]} {
      if {![dict exists $clock_figures $pin $kind]} {
        dict set clock_figures $pin $kind $value
      }
      set kind ""
    }
  }
  close $stream

  # Check in the text that an input timed against several clocks has a setup and a hold arc to each
  set related {}
  foreach {group clock direction patterns} $groups {
    if {![dict exists $clock_counts $patterns] || [dict get $clock_counts $patterns] < 2} {
      continue
    }
    foreach check {setup_rising hold_rising} {
      if {![dict exists $checks $patterns] || "$check $clock" ni [dict get $checks $patterns]} {
        error "views: the $mode $corner model has no $check arc from $patterns to $clock"
      }
    }
    dict lappend related $patterns $clock
  }
  dict for {pin clocks} $related {
    report $figures "liberty $mode $corner $pin has setup and hold arcs to [join $clocks {, }] in $library"
  }
  foreach clock {clk_core clk_half clk_dfe clk_reg} {
    foreach kind {min_clock_tree_path max_clock_tree_path minimum_period} {
      if {![dict exists $clock_figures $clock $kind]} {
        error "views: the $mode $corner model gives $clock no $kind"
      }
    }
    dict set figure $corner $clock late [dict get $clock_figures $clock minimum_period]
    report $figures [format "liberty %s %s %-8s insertion %6.1f to %6.1f ps, minimum period %6.1f ps" \
      $mode $corner $clock \
      [dict get $clock_figures $clock min_clock_tree_path] [dict get $clock_figures $clock max_clock_tree_path] \
      [dict get $clock_figures $clock minimum_period]]
  }
}

# Fail where a faster corner's model is not faster. A model written with several corners loaded carries
# the slow corner's figures.
set slow [lindex $corners 0]
set fast [lindex $corners end]
set faults 0
set items {clk_core clk_half clk_dfe clk_reg}
foreach {group clock direction patterns} $groups {
  if {$direction eq "output"} {
    lappend items $group
  }
}
foreach item $items {
  set previous ""
  foreach corner $corners {
    set late [dict get $figure $corner $item late]
    if {$previous ne "" && $late >= $previous} {
      puts "views: $mode $item at $corner ([format %.1f $late] ps) is not below the corner before it"
      incr faults
    }
    set previous $late
  }
}
close $figures
if {$faults > 0} {
  error "views: $faults $mode figures do not fall from $slow to $fast"
}
puts "views: $mode timing models read back, clock-to-output and minimum period fall from $slow to $fast"
