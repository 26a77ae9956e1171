# the arm is closed to global placement, or with tone slices held to the bay cells;
# flow/place_post.tcl fills the bays
source $::env(TSE_FLOW)/bays.tcl
if {[info exists ::env(TSE_SLICES)] && $::env(TSE_SLICES)} {
  source $::env(TSE_FLOW)/slices.tcl
  tse_slices
} else {
  tse_arm_block
}
