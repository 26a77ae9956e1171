# timing ECO on the routed block, with extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TSE_ECO_INPUT).odb $::env(TSE_ECO_INPUT).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc tse_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

# pins and positions of every net, to find the ones the repair touches
proc tse_net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

tse_extract
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
remove_fillers
set before [tse_net_shapes]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(TSE_FLOW)/route_pre.tcl
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TSE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
set after [tse_net_shapes]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
# The router cannot read back its own jogs at SRAM and port pins (DRT-1010, non-orthogonal
# wire), so nets on those pins are routed again too.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set edge 1; break }
  }
  if {!$edge} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

tse_extract
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route_eco.sdc
