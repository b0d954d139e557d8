# Spare gates and flops kept

set block [ord::get_db_block]
set db    [ord::get_db]

# Give back any size that the tree or the repairs changed, then keep them from every later step
set stream [open $::env(DLSYNC_SPARE_TABLE)]
set kept 0
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(spare_\d+_(?:gate|flop_\d)),([^,]+),} $line -> name master_name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: $name is missing"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    puts "spares: $name given back its size $master_name from [[$inst getMaster] getName]"
    $inst swapMaster [$db findMaster $master_name]
  }
  $inst setDoNotTouch 1
  incr kept
}
close $stream
puts "spares: $kept spare gates and flops kept from later steps"
