source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TSE_EXTRACT_INPUT).odb $::env(TSE_EXTRACT_INPUT).sdc
source $::env(TSE_FLOW)/parasitics.tcl
tse_extract $::env(TSE_EXTRACT_SPEF)
