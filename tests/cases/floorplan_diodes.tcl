# the diode at one address input of tone 0's queue SRAM moved to the bar's northeast corner,
# so the diode check must fail on that pin
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set sram NULL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [string match {*u_tone\[0\].u_tone.u_queue.*} $name]} { set sram $inst }
}
if {$sram eq "NULL"} { error "no queue SRAM of tone 0" }

set moved 0
set die [$block getDieArea]
foreach iterm [[[$sram findITerm {A_ADDR[4]}] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
  # a block that holds its diodes (TSE_DIODE_FIXED) has them FIRM, which odb does not move
  [$iterm getInst] setPlacementStatus PLACED
  [$iterm getInst] setLocation [expr {[$die xMax] - 50 * $unit}] [expr {[$die yMax] - 50 * $unit}]
  incr moved
}
if {!$moved} { error "no diode on A_ADDR\[4\] of [$sram getName]" }
puts "moved $moved diodes of [$sram getName]/A_ADDR\[4\] to the northeast corner"
write_db $::env(CASE_DB)
