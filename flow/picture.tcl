# Placed layout picture

set lef_dir $::env(PLATFORM_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_64x256 fakeram7_64x21} {
  read_lef $lef_dir/$lef.lef
}
read_def $::env(DEF_FILE)

# Leave out the supply wires and pins so that the placement shows; this session saves nothing
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Draw four pixels a micron: at fewer the rows fall under a pixel and the cells are not drawn. A routed
# layout is drawn coarser, which keeps its picture small.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
puts "picture: wrote $::env(IMAGE_FILE)"
