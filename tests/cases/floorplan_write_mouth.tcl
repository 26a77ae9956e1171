# bit 0 of tone 0's queue write register moved to the bar's northeast corner, so the check of
# the write registers at their bay's mouth must fail on that flop first
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set flop NULL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {*u_tone\[0\].u_tone.u_queue.write_q\[0\]*} $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set flop $inst
  }
}
if {$flop eq "NULL"} { error "no flop of tone 0's write register" }

set die [$block getDieArea]
$flop setLocation [expr {[$die xMax] - 50 * $unit}] [expr {[$die yMax] - 50 * $unit}]
puts "moved [$flop getName] to the northeast corner"
write_db $::env(CASE_DB)
