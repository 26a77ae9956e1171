# the arm is closed to global placement; flow/place_post.tcl fills the bays
source $::env(TSE_FLOW)/bays.tcl
tse_arm_block
if {[info exists ::env(TSE_SLICES)] && $::env(TSE_SLICES)} {
  source $::env(TSE_FLOW)/slices.tcl
  tse_slices
}
