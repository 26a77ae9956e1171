# D of tone 1's u_amp_cal.fraction_q2[3], which tse3's synthesis shares with amplitude x[15], cut
# loose, so the loop report finds six merged flops for that cascade's x and must fail on its count
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

set flop NULL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {*u_tone\[1\].u_tone.u_amp_cal.fraction_q2\[3\]*} $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set flop $inst
  }
}
if {$flop eq "NULL"} { error "no flop of tone 1's fraction_q2\[3\]" }

[$flop findITerm D] disconnect
puts "cut D of [$flop getName]"
write_db $::env(CASE_DB)
