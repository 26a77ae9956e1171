# routing adjustments
# Metal2 carries most pin access, so it is derated hardest. The arm's channels and the
# SRAM columns leave little capacity, so the derating stays modest; the placer never
# sees these values.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# the SRAMs' own metal in the router's antenna model, for global and detailed routing and the ECO
source $::env(TSE_FLOW)/sram_antenna.tcl

# antenna diodes for SRAM pins and gates that repair since placement left without one
set ::tse_diodes_after_tree 1
source $::env(TSE_FLOW)/diodes.tcl
