# after global placement: bay assignment, scan chains by location, then SRAM ties beside their pins
source $::env(TSE_FLOW)/bays.tcl
tse_arm_unblock
if {[info exists ::env(TSE_SLICES)] && $::env(TSE_SLICES)} {
  source $::env(TSE_FLOW)/slices.tcl
  tse_slices_release
}
tse_bay_fill
estimate_parasitics -placement
source $::env(TSE_FLOW)/scan_stitch.tcl
source $::env(TSE_FLOW)/ports.tcl
tse_buffer_ports $::env(TSE_PORT_BUFFER)
source $::env(TSE_FLOW)/ties.tcl
