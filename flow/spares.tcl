# Spare cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Read the plan
set stream [open $::env(DLSYNC_SPARE_TABLE)]
set plan {}
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
    continue
  }
  lappend plan [split $line ,]
}
close $stream
if {[llength $plan] == 0} {
  error "spares: $::env(DLSYNC_SPARE_TABLE) lists no spare"
}

# Find the nets that every cluster joins
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "spares: the design has no connected port scan_en"
}
set scan_enable_net [$scan_enable getNet]

# Create and fix each cell at its place
foreach entry $plan {
  lassign $entry name master_name x y orient cluster region domain
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: $master_name is not in the loaded LEF"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [string map {N R0 FS MX FN MY S R180} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict lappend clusters $cluster [list $inst [regsub {^spare_\d+_} $name {}] $domain]
}

# Wire each cluster: inputs and D pins low, the gate's enable low and its test enable on scan_en, its clock from
# the domain's port net, which the tree then buffers without another gate on the way
dict for {cluster members} $clusters {
  set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
  set clock_net [odb::dbNet_create $block "spare_${cluster}_clock"]
  foreach member $members {
    lassign $member inst role domain
    switch -glob -- $role {
      tielo {
        [$inst findITerm L] connect $tie_net
      }
      tiehi {
      }
      gate {
        set port [$block findBTerm $domain]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
          error "spares: the design has no connected clock port $domain"
        }
        [$inst findITerm CLK] connect [$port getNet]
        [$inst findITerm ENA] connect $tie_net
        [$inst findITerm SE] connect $scan_enable_net
        [$inst findITerm GCLK] connect $clock_net
      }
      flop_* {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
    }
  }
}

# Keep the logic and ties out of the repairs. The gate and flops stay open until the tree and the chains are
# built, which connect them.
dict for {cluster members} $clusters {
  foreach member $members {
    lassign $member inst role domain
    if {![string match gate $role] && ![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
  }
  [$block findNet "spare_${cluster}_low"] setDoNotTouch 1
}
global_connect
puts "spares: [llength $plan] cells in [dict size $clusters] clusters placed and fixed"
