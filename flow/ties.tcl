set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]

# ties beside the SRAM pins they hold
# The placer spreads several hundred single-pin tie cells across the arm, and their nets
# then cross the SRAM columns, so each goes into the row at its pin, just outside the halo,
# and is left to the legalizer from there.
source $::env(TSE_FLOW)/beside_pin.tcl
set moved 0

foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
  }
  if {$pin eq ""} continue
  tse_beside_pin $inst $pin
  incr moved
}
puts "ties: $moved moved beside their SRAM pins"

# capture registers beside the SRAM outputs they take, where the flow config asks for it, so
# that no output net runs along the column
if {[info exists ::env(TSE_CAPTURE_AT_PINS)] && $::env(TSE_CAPTURE_AT_PINS)} {
  set captured 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        tse_beside_pin $inst $iterm
        incr captured
        break
      }
    }
  }
  puts "capture registers: $captured moved beside their SRAM outputs"
}
