# the cell that loads one output of tone 0's queue SRAM moved to the bar's northeast corner,
# so the SRAM output net limit must fail on that net first
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set sram NULL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [string match {*u_tone\[0\].u_tone.u_queue.*} $name]} { set sram $inst }
}
if {$sram eq "NULL"} { error "no queue SRAM of tone 0" }

set load NULL
foreach iterm [[[$sram findITerm {A_DOUT[0]}] getNet] getITerms] {
  if {[$iterm getInst] ne $sram && [$iterm isInputSignal]
      && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { set load [$iterm getInst] }
}
if {$load eq "NULL"} { error "nothing loads A_DOUT\[0\] of [$sram getName]" }

set die [$block getDieArea]
$load setLocation [expr {[$die xMax] - 50 * $unit}] [expr {[$die yMax] - 50 * $unit}]
puts "moved [$load getName] on [$sram getName]/A_DOUT\[0\] to the northeast corner"
write_db $::env(CASE_DB)
