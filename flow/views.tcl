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
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} { error "views: no parasitics $spef" }
read_spef $spef
set_propagated_clock [all_clocks]
# the model carries the block's own insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
set out $::env(TSE_VIEWS_DIR)
file mkdir $out
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  file copy -force $::env(RESULTS_DIR)/6_final.v $out/$::env(DESIGN_NAME).v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $out/$::env(DESIGN_NAME).gds
  file copy -force $spef $out/$::env(DESIGN_NAME).spef
  file copy -force $::env(TSE_SDC) $out/$::env(DESIGN_NAME)_func.sdc
}
