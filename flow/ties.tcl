set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]

# ties beside the SRAM pins they hold
# The placer spreads several hundred single-pin tie cells across the arm, and their nets
# then cross the SRAM columns, so each goes into the row at its pin, just outside the halo,
# and is left to the legalizer from there.
set halo_dbu [expr {round($::env(TSE_MACRO_HALO) * $unit)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0

# hooks are sourced inside a procedure, so what tse_beside_pin needs goes into globals
set ::tse_pin_block $block
set ::tse_pin_core $core
set ::tse_pin_halo $halo_dbu
set ::tse_pin_row_height $row_height
set ::tse_pin_site_width $site_width
set ::tse_pin_next_free [dict create]

proc tse_beside_pin {inst pin} {
  set block $::tse_pin_block
  set core $::tse_pin_core
  set halo_dbu $::tse_pin_halo
  set row_height $::tse_pin_row_height
  set site_width $::tse_pin_site_width
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set east [expr {[$box xMin] > ([$macro xMin] + [$macro xMax]) / 2}]
  set index [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $index * $row_height}]
  set width [[$inst getMaster] getWidth]
  set key "[[$pin getInst] getName],$east,$index"
  if {$east} {
    set x [expr {int(ceil(double([$macro xMax] + $halo_dbu - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
    if {[dict exists $::tse_pin_next_free $key]} { set x [dict get $::tse_pin_next_free $key] }
    dict set ::tse_pin_next_free $key [expr {$x + $width}]
  } else {
    set x [expr {int(floor(double([$macro xMin] - $halo_dbu - [$core xMin]) / $site_width)) * $site_width + [$core xMin] - $width}]
    if {[dict exists $::tse_pin_next_free $key]} { set x [dict get $::tse_pin_next_free $key] }
    dict set ::tse_pin_next_free $key [expr {$x - $width}]
  }
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} { set orient [$row getOrient]; break }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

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
