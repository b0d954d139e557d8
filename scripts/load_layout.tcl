# Layout loading for the own timing checks

set ::layout_spares_timing [file normalize [file join [file dirname [info script]] .. flow spares_timing.tcl]]

# Read a list of files from the environment, failing on an empty list or a missing file
proc layout_files {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    error "the environment gives no $variable"
  }
  set files {}
  foreach path $::env($variable) {
    if {![file readable $path]} {
      error "$variable names $path, which cannot be read"
    }
    lappend files $path
  }
  return $files
}

# Load views, layout, parasitics and one mode's constraints. Timing is against the built tree, so the SDC's
# port budgets follow the mean clock arrival as in sign-off.
proc load_layout {tag} {
  set lefs [layout_files CHECK_LEF]
  set libs [layout_files CHECK_LIB]
  set def [layout_files CHECK_DEF]
  set spef [layout_files CHECK_SPEF]
  set sdcs [layout_files CHECK_SDC]

  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  puts "$tag: read [llength $lefs] LEF and [llength $libs] Liberty files"
  read_def $def
  puts "$tag: read $def, [llength [get_cells *]] instances"

  # Read the extracted wires ahead of the constraints, so that the budgets see the real clock arrival
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne ""} {
    sta::set_path_divider $divider
  }
  read_spef $spef
  sta::set_path_divider /
  puts "$tag: read $spef"

  set ::clock_tree_built 1
  foreach sdc $sdcs {
    read_sdc $sdc
    puts "$tag: read $sdc"
  }
  source $::layout_spares_timing
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation

  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    error "the constraints define no clock"
  }
  puts "$tag: clocks [join $clocks {, }]"
}
