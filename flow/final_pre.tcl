# the final extraction takes sign-off's cut resistances
source $::env(TSE_FLOW)/parasitics.tcl
tse_cut_resistance

# A buffer that flow/ports.tcl puts on an output moves the port to the buffer's new output net
# and leaves the port's name on the net that now feeds the buffer, so the netlist as written
# reads the port at the buffer's input: tse3's irq, pready, prdata and dac_data in pass3-2, where
# gate-level simulation saw "assign irq = irq" and the workload's APB never completed. Such nets
# are renamed before the netlist is written; their wires and connections stay as they are.
# flow/ports.tcl now renames such a net when it buffers the port, so a database placed since
# renames none here.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  set port_net [$bterm getNet]
  if {$net eq "NULL" || ($port_net ne "NULL" && [$net getId] == [$port_net getId])} continue
  set new port_core_[string map {[ _ ] _} $name]
  if {[$block findNet $new] ne "NULL"} { error "final: $new exists already" }
  $net rename $new
  incr renamed
}
puts "final: $renamed nets that bore a port's name renamed"
