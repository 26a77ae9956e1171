# the final extraction takes sign-off's cut resistances
source $::env(TSE_FLOW)/parasitics.tcl
tse_cut_resistance
