# Hand-off views of the routed block, one corner a session (TSE_VIEW_CORNER, with CORNERS
# set to that corner alone): with several corners loaded, the fast model would take the
# slow corner's clock-to-output and hide hold misses at the top. The abstract LEF is
# written in the slow session only.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract
set corner $::env(TSE_VIEW_CORNER)
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne $corner} {
  error "views: CORNERS must be $corner alone, not $::env(CORNERS)"
}

# Input arcs would carry the constraints' driving cell, which the chip's own driver
# replaces, so the views are timed without it.
set file [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $file]
close $file
set file [open $::env(RESULTS_DIR)/6_final_views.sdc w]
puts $file [join [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell\s}] \n]
close $file
load_design 6_final.odb 6_final_views.sdc

# parasitics on sign-off's scale for the corner
set spef $::env(RESULTS_DIR)/[expr {$corner eq "typ" ? "6_final.spef" : "6_final_$corner.spef"}]
if {![file exists $spef]} { error "views: no parasitics $spef" }
read_spef $spef
set_propagated_clock [all_clocks]
# the model carries the block's own insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
set out $::env(TSE_VIEWS_DIR)
file mkdir $out
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner ne "typ"} {
  file copy -force $spef $out/$::env(DESIGN_NAME)_$corner.spef
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef

  # write_abstract_lef obstructs the whole bounding box, notch included. The obstructions
  # are cut back to the L, and the L is given on the OVERLAP layer, so that the DAC
  # interface macro can stand in the notch.
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal1"} { lappend notch $box }
  }
  if {[llength $notch] != 1} { error "views: expected one TopMetal1 obstruction for the notch, found [llength $notch]" }
  set notch [lindex $notch 0]
  if {[$notch xMax] != [$die xMax] || [$notch yMin] != [$die yMin]} {
    error "views: the notch obstruction is not at the southeast corner"
  }
  set arm [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
    [expr {[$notch xMin] / $unit}] [expr {[$notch yMax] / $unit}]]
  set bar [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$notch yMax] / $unit}] \
    [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
  set file [open $out/$::env(DESIGN_NAME).lef]
  set lef [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions]} { error "views: no OBS in the abstract" }
  set layers [regexp -all -inline {LAYER \S+} $obstructions]
  if {![llength $layers]} { error "views: the abstract obstructs no layer" }
  set shapes {}
  foreach layer [concat [lmap layer $layers { lindex $layer 1 }] OVERLAP] {
    lappend shapes "    LAYER $layer ;" "     RECT  $arm ;" "     RECT  $bar ;"
  }
  set lef [regsub {\n  OBS\n.*?\n  END\n} $lef "\n  OBS\n[join $shapes \n]\n  END\n"]
  set file [open $out/$::env(DESIGN_NAME).lef w]
  puts -nonewline $file $lef
  close $file

  file copy -force $::env(RESULTS_DIR)/6_final.v $out/$::env(DESIGN_NAME).v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $out/$::env(DESIGN_NAME).gds
  foreach mode {func shift} {
    file copy -force $::env(TSE_CONSTRAINTS)/$::env(DESIGN_NAME)_$mode.sdc $out/$::env(DESIGN_NAME)_$mode.sdc
  }
}
