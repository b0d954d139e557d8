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

# Clock gates that synthesis inferred from registers' enables come with the test enable tied to 0. Put each on
# scan_en, as the RTL's own gates are, so that the flops behind it take every clock while the chains shift.
# A test enable on anything else stops the flow.
set moved 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en_net} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan_swap: the clock gate [$inst getName] has its test enable on\
      [expr {$net eq "NULL" ? "no net" : [$net getName]}], neither scan_en nor a tie to 0"
  }
  $se disconnect
  $se connect $scan_en_net
  dict set ties [$net getName] $net
  incr moved
}
# Remove the tie cells that now drive nothing
set pruned 0
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    incr pruned
  }
}
puts "scan_swap: $moved inferred clock gates moved from a tie to 0 onto scan_en, $pruned tie cells removed"
