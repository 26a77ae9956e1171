# tse_beside_pin INST PIN: puts INST in the row at PIN of an SRAM, just outside the SRAM's
# halo on the side of the pin, after the cells that this session already put there, and leaves
# it to the legalizer from there. Sourced by ties.tcl (ties and capture registers) and
# diodes.tcl (antenna diodes).
set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($::env(TSE_MACRO_HALO) * $unit)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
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
