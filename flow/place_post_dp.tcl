# buffers that repair and legalization added get their supplies
global_connect

# setup repair before the tree, where the flow config asks for it
if {[info exists ::env(TSE_PLACE_REPAIR_MARGIN)]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(TSE_PLACE_REPAIR_MARGIN)
  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
}
