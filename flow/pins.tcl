# Pin sides

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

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

proc edge_range {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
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

# Keep west and east pins clear of the SRAM row
set side_start [expr {$south_row_top + 4.0}]

# West: sample stream, its clock and reset
set_io_pin_constraint -pin_names [port_names {clk_dfe rst_dfe_n}] \
  -region [edge_range left $side_start [expr {$side_start + 10.0}]]
set_io_pin_constraint -pin_names [port_names {dfe_valid dfe_slot dfe_data[*]}] \
  -region [edge_range left [expr {$side_start + 10.0}] [expr {$die_y1 - 2.0}]] -group -order

# East: resampled stream
set_io_pin_constraint -pin_names [port_names {fft_valid fft_sym fft_ant fft_data[*]}] \
  -region [edge_range right $side_start [expr {$die_y1 - 2.0}]] -group -order

# North, middle: the two core clocks side by side
set_io_pin_constraint -pin_names [port_names {clk_core clk_half}] \
  -region [edge_range top [expr {$middle - 2.0}] [expr {$middle + 2.0}]] -group -order

# North-west: register port with its clock and reset
set_io_pin_constraint -pin_names [port_names {clk_reg rst_reg_n reg_req reg_we reg_ack reg_addr[*] reg_wdata[*] reg_rdata[*]}] \
  -region [edge_range top 2.0 [expr {$preamble_x0 - 1.0}]]

# North, east of the clocks: timing result next to the controller
set_io_pin_constraint -pin_names [port_names {tim_strobe tim_lock tim_timing[*]}] \
  -region [edge_range top [expr {$middle + 3.0}] [expr {$middle + 0.15 * $die_x1}]] -group -order

# North, west of the clocks: other resets, scan and test
set_io_pin_constraint -pin_names [port_names {rst_core_n rst_half_n scan_en scan_mode scan_in[*] scan_out[*]}] \
  -region [edge_range top [expr {[lindex $north_spans 0 1] + 1.0}] [expr {$middle - 3.0}]]

# Keep pins off the north SRAMs
set exclude {}
foreach span $north_spans {
  lappend exclude -exclude [edge_range top [expr {[lindex $span 0] - 1.0}] [expr {[lindex $span 1] + 1.0}]]
}
set ::env(PLACE_PINS_ARGS) [concat $exclude -corner_avoidance 2.0]
