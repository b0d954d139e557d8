# Pins of release 1.1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Read the pin table
set table [open $::env(DLSYNC_PIN_TABLE)]
set header {}
set ::dlsync_pins [dict create]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    continue
  }
  if {[llength $fields] != [llength $header]} {
    error "pins: cannot parse table line '$line'"
  }
  dict set ::dlsync_pins [lindex $fields 0] [dict create {*}[concat {*}[lmap key $header value $fields {list $key $value}]]]
}
close $table
if {$header ne {name direction edge layer x_um y_um x0_um y0_um x1_um y1_um}} {
  error "pins: $::env(DLSYNC_PIN_TABLE) has columns '$header'"
}

# Every port must have a row, and every row a port
set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    lappend ports [$port getName]
  }
}
foreach name $ports {
  if {![dict exists $::dlsync_pins $name]} {
    error "pins: port $name has no row in $::env(DLSYNC_PIN_TABLE)"
  }
}
foreach name [dict keys $::dlsync_pins] {
  if {$name ni $ports} {
    error "pins: $::env(DLSYNC_PIN_TABLE) has a row for $name, which is no port"
  }
}

# Place each pin at the centre of its shape, fixed, so that the pin placer leaves it
dict for {name pin} $::dlsync_pins {
  dict with pin {
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {$x_um + ($x0_um + $x1_um) / 2.0}] [expr {$y_um + ($y0_um + $y1_um) / 2.0}]] \
      -pin_size [list [expr {$x1_um - $x0_um}] [expr {$y1_um - $y0_um}]]
  }
}
puts "pins: placed [dict size $::dlsync_pins] pins from $::env(DLSYNC_PIN_TABLE)"

# Side and group rules, checked against the table's places

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_property $port name]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  if {$names eq ""} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# Check that pins lie on an edge within a span, and in list order along it if asked
proc check_side {patterns edge from to {ordered 0}} {
  set last -1.0
  foreach name [port_names $patterns] {
    set pin [dict get $::dlsync_pins $name]
    set along [expr {$edge in {left right} ? [dict get $pin y_um] : [dict get $pin x_um]}]
    set table_edge [dict get {left west right east top north bottom south} $edge]
    if {[dict get $pin edge] ne $table_edge || $along < $from || $along > $to} {
      error [format "pins: %s at %s %.3f lies outside %s %.3f to %.3f" $name [dict get $pin edge] $along $edge \
        $from $to]
    }
    if {$ordered && $along <= $last} {
      error "pins: $name breaks the order of its group along the $edge edge"
    }
    set last $along
  }
}

# Find the span that the SRAMs take along each edge
set south_row_top 0.0
set north_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$y0 < 0.5 * $die_y1} {
    set south_row_top [expr {max($south_row_top, $y1)}]
  } else {
    lappend north_spans [list $x0 $x1]
  }
}
set north_spans [lsort -real -index 0 $north_spans]
set preamble_x0 [lindex $north_spans 0 0]
set middle [expr {0.5 * $die_x1}]
set side_start [expr {$south_row_top + 4.0}]

# West: sample stream, its clock and reset
check_side {clk_dfe rst_dfe_n} left $side_start [expr {$side_start + 10.0}]
check_side {dfe_valid dfe_slot dfe_data[*]} left [expr {$side_start + 10.0}] [expr {$die_y1 - 2.0}] 1

# East: resampled stream
check_side {fft_valid fft_sym fft_ant fft_data[*]} right $side_start [expr {$die_y1 - 2.0}] 1

# North, middle: the two core clocks side by side
check_side {clk_core clk_half} top [expr {$middle - 2.0}] [expr {$middle + 2.0}] 1

# North-west: register port with its clock and reset
check_side {clk_reg rst_reg_n reg_req reg_we reg_ack reg_addr[*] reg_wdata[*] reg_rdata[*]} top 2.0 \
  [expr {$preamble_x0 - 1.0}]

# North, east of the clocks: timing result next to the controller
check_side {tim_strobe tim_lock tim_timing[*]} top [expr {$middle + 3.0}] [expr {$middle + 0.15 * $die_x1}] 1

# North, west of the clocks: other resets, scan and test
check_side {rst_core_n rst_half_n scan_en scan_mode scan_in[*] scan_out[*]} top \
  [expr {[lindex $north_spans 0 1] + 1.0}] [expr {$middle - 3.0}]

# No pin over a north SRAM
dict for {name pin} $::dlsync_pins {
  foreach span $north_spans {
    set x [dict get $pin x_um]
    if {[dict get $pin edge] eq "north" && $x > [lindex $span 0] - 1.0 && $x < [lindex $span 1] + 1.0} {
      error "pins: $name stands over a north SRAM"
    }
  }
}
puts "pins: every pin keeps its side and group"
