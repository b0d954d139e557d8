# After the pin placer

# Check that every pin stands exactly where the pin table puts it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [dict get $::dlsync_pins [$port getName]]
  set boxes {}
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict with pin {
    set expected [list [list $layer [expr {round(($x_um + $x0_um) * $dbu)}] [expr {round(($y_um + $y0_um) * $dbu)}] \
      [expr {round(($x_um + $x1_um) * $dbu)}] [expr {round(($y_um + $y1_um) * $dbu)}]]]
  }
  if {$boxes ne $expected} {
    puts "pins: [$port getName] stands at $boxes, the table puts it at $expected"
    incr moved
  }
}
if {$moved} {
  error "pins: $moved pins differ from $::env(DLSYNC_PIN_TABLE)"
}
puts "pins: every pin stands where the table puts it"
