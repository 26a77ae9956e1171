# timing ECO on the routed block, with extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TSE_ECO_INPUT).odb $::env(TSE_ECO_INPUT).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics as sign-off extracts them; the constraints go in again with the parasitics read,
# so that the port budgets take the clock arrivals that sign-off takes, and the parasitics
# once more after the constraints' loads
source $::env(TSE_FLOW)/parasitics.tcl
set spef $::env(RESULTS_DIR)/5_route_eco.spef
tse_extract $spef
set ::clock_tree_built 1
source $::env(TSE_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner [file rootname $spef]_$corner.spef }
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(TSE_ECO_SLEW_MARGIN) -cap_margin $::env(TSE_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TSE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(TSE_FLOW)/ports.tcl
tse_buffer_ports $::env(TSE_PORT_BUFFER)
detailed_placement

# every wire goes; make eco-reroute routes the block again from this database
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
orfs_write_db $::env(RESULTS_DIR)/4_cts_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts_eco.sdc
