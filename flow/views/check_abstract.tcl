# Read-back of the abstract

set figures [open $::env(VIEWS_FIGURES) w]
proc report {figures text} {
  puts "views: $text"
  puts $figures $text
}

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster dlsync]
if {$master eq "NULL"} {
  error "views: $::env(VIEWS_LEF) holds no macro dlsync"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Read the outline and the pin names from the routed DEF
set def [open $::env(VIEWS_DEF)]
set die_width ""
set def_pins {}
set def_pin_count ""
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_width [expr {double($x1 - $x0) / $dbu}]
    set die_height [expr {double($y1 - $y0) / $dbu}]
  } elseif {[regexp {^PINS (\d+) ;} $line -> def_pin_count]} {
    while {[gets $def line] >= 0 && ![string match "END PINS*" $line]} {
      if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        lappend def_pins [string map {\\ {}} $name]
      }
    }
    break
  }
}
close $def
if {$die_width eq "" || $def_pin_count eq ""} {
  error "views: no DIEAREA or PINS section in $::env(VIEWS_DEF)"
}
if {[llength $def_pins] != $def_pin_count} {
  error "views: the DEF announces $def_pin_count pins and lists [llength $def_pins]"
}

# Compare the outline
report $figures [format "lef size %.3f x %.3f um, routed die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  error "views: the abstract's size differs from the routed die"
}

# Compare the pins by name
set lef_pins {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
}
report $figures "lef pins [llength $lef_pins], routed pins $def_pin_count"
set only_lef {}
foreach name $lef_pins {
  if {$name ni $def_pins} {
    lappend only_lef $name
  }
}
set only_def {}
foreach name $def_pins {
  if {$name ni $lef_pins} {
    lappend only_def $name
  }
}
if {[llength $only_lef] > 0 || [llength $only_def] > 0} {
  error "views: pins only in the abstract: $only_lef; only in the DEF: $only_def"
}

# Check that the supplies are pins on M9 alone
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    error "views: no $type pin $name"
  }
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  set layers [lsort -unique $layers]
  report $figures "lef supply $name: $shapes shapes on $layers"
  if {$layers ne "M9"} {
    error "views: supply pin $name is on $layers, not on M9 alone"
  }
}

# Sort the signal pins by edge and layer
set edges {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == [$master getWidth]} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == [$master getHeight]} {
    set edge north
  } else {
    error "views: pin [$mterm getName] does not touch an edge"
  }
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  regsub {\[\d+\]$} [$mterm getName] {} base
  if {$edge in {west east}} {
    set along [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  } else {
    set along [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  }
  set key "$edge $layer $base"
  if {[dict exists $edges $key]} {
    lassign [dict get $edges $key] count low high
    dict set edges $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set edges $key [list 1 $along $along]
  }
}
foreach key [lsort -dictionary [dict keys $edges]] {
  lassign [dict get $edges $key] count low high
  report $figures [format "lef pins %s: %d from %.3f to %.3f um" $key $count $low $high]
}

# List the obstructed layers
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique -dictionary $obstructed]
report $figures "lef obstructions on [join $obstructed { }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $obstructed} {
    error "views: the abstract does not obstruct $layer"
  }
}
close $figures
puts "views: abstract read back, size, pins and supplies agree with the routed design"
