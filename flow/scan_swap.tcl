# Scan flop swap

set block [ord::get_db_block]
set db    [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: the design has no port scan_en"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Collect the flops. Each DFFHQNxN has the scan twin SDFHxN of the same drive and threshold voltage, and both
# give QN = !D in functional mode, so keeping every pin on its net keeps the function. In shift mode
# QN = !SI, so every flop of a chain inverts the shifted bit.
set flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$flavour"]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master]} {
    lappend unknown "[$inst getName] ($master)"
  }
}
if {[llength $unknown] > 0} {
  error "scan_swap: [llength $unknown] sequential cells have no scan twin, such as [lrange $unknown 0 4]"
}
if {[llength $flops] == 0} {
  error "scan_swap: no DFFHQN flop to swap"
}

# Replace each flop in place, under its own name
set swapped 0
foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: $scan_name is not in the loaded LEF"
  }
  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops, SE on [$scan_en_net getName]; SI is left for the stitch"
