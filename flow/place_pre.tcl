# the arm is closed to global placement; flow/place_post.tcl fills the bays
source $::env(TSE_FLOW)/bays.tcl
tse_arm_block
