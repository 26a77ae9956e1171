set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $::env(TRIAL_LEF)
set work $::env(TRIAL_WORK)
set cell_name $::env(TRIAL_CELL)

set db [ord::get_db]
set tech [$db getTech]
set macro_name $::env(TRIAL_MACRO)
set master [$db findMaster $macro_name]
set cell [$db findMaster $cell_name]
if {$master eq "NULL" || $cell eq "NULL"} {
  error "no macro $macro_name in $::env(TRIAL_LEF) or no cell $cell_name in the kit"
}

# chip block with the abstract as its one macro
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trial]
set unit [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::unit)}] }
proc um {value} { return [expr {$value / double($::unit)}] }

# The block stands on the chip's grid: x on the 0.48 um track pitch, y on whole rows of
# 3.78 um, so its Metal4 pins stay on the chip's tracks and the cells beside them on rows.
set block_x 48.0
set block_y 49.14
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set die_width [expr {$width + 2 * $block_x}]
set die_height [expr {$height + 2 * $block_y}]
$block setDieArea [odb::new_Rect 0 0 [dbu $die_width] [dbu $die_height]]
$block setCoreArea [odb::new_Rect 0 0 [dbu $die_width] [dbu $die_height]]
set macro [odb::dbInst_create $block $master u_$macro_name]
$macro setLocation [dbu $block_x] [dbu $block_y]
$macro setPlacementStatus FIRM
puts "trial die $die_width $die_height block $block_x $block_y"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# chip straps on TopMetal2
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# 10 um straps in pairs 75 um apart leave 65 um between lines, well over the 5 um that
# TM2.bR asks of lines wider than 5 um
set strap_width 10.0
set pair_pitch 150.0
set vdd_y [expr {$block_y + 37.5}]
set vss_y [expr {$block_y + 112.5}]
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $pair_pitch \
  -offset [expr {$vdd_y - $strap_width / 2}] -spacing [expr {$vss_y - $vdd_y - $strap_width}] \
  -starts_with POWER
define_pdn_grid -name block -macro -instances u_$macro_name -starts_with POWER
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} { return $box }
  return {}
}
proc inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}
proc placed {box dx dy} {
  return [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}

# block obstructions and supply pins on TopMetal1, in chip coordinates
set origin_x [dbu $block_x]
set origin_y [dbu $block_y]
set obstructions {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "TopMetal1"} {
    lappend obstructions [placed $box $origin_x $origin_y]
  }
}
foreach net {VDD VSS} {
  set straps($net) {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps($net) [placed $box $origin_x $origin_y]
      }
    }
  }
}

# chip straps and TopVia2 arrays of each net
set all_lines {}
foreach net {VDD VSS} {
  set lines($net) {}
  set vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
          lappend lines($net) [placed $sbox 0 0]
          lappend all_lines [placed $sbox 0 0]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] via_x via_y
      set cuts {}
      set landing {}
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopVia2"} { lappend cuts [placed $box $via_x $via_y] }
        if {$layer eq "TopMetal1"} { lappend landing [placed $box $via_x $via_y] }
      }
      if {[llength $cuts] > 0} { lappend vias($net) [list $cuts $landing] }
    }
  }
}

# every crossing of a block strap by a chip strap of its net, and the vias in it
foreach net {VDD VSS} {
  set crossings 0
  set connected 0
  set obstructed 0
  foreach strap $straps($net) {
    foreach line $lines($net) {
      set cross [overlap $strap $line]
      if {$cross eq {}} continue
      incr crossings
      set found 0
      set blocked 0
      foreach via $vias($net) {
        lassign $via cuts landing
        set within 1
        foreach cut $cuts { if {![inside $cut $cross]} { set within 0 } }
        if {!$within} continue
        set found 1
        foreach shape $landing {
          foreach box $obstructions { if {[overlap $shape $box] ne {}} { set blocked 1 } }
        }
      }
      incr connected $found
      incr obstructed $blocked
    }
  }
  puts "trial crossings $net [llength $straps($net)] straps [llength $lines($net)] lines\
    $crossings crossings $connected connected $obstructed obstructed [llength $vias($net)] vias"
}

# spacing of side-by-side TopMetal2 lines, for TM2.bR
set least ""
set run_least ""
foreach a $all_lines {
  foreach b $all_lines {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$by0 < $ay1} continue
    set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set wide [expr {max($ay1 - $ay0, $by1 - $by0) > [dbu 5.0]}]
    if {$run <= [dbu 50.0] || !$wide} continue
    set gap [expr {$by0 - $ay1}]
    if {$least eq "" || $gap < $least} { set least $gap; set run_least $run }
  }
}
set widths [lsort -unique -real [lmap line $all_lines { um [expr {[lindex $line 3] - [lindex $line 1]}] }]]
puts "trial topmetal2 [llength $all_lines] lines widths [join $widths ,]\
  least [expr {$least eq "" ? "none" : [um $least]}] run [expr {$run_least eq "" ? "none" : [um $run_least]}]"

# one net and one chip cell beside each signal pin: a driver for an input, a load for an output
set site 0.48
set row_height 3.78
set cell_width [um [$cell getWidth]]
set north_edge [expr {$block_y + $height}]
set notch_edge [expr {$block_y + $height / 2}]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2 + $block_x}]
  set top [expr {[um [$box yMax]] + $block_y}]
  lappend pins [list $x $top [$mterm getConstName] [$mterm getIoType]]
}
# cells stand a row clear of the edge, in a second row where two pins are closer than a cell
foreach pin [lsort -real -index 0 $pins] {
  lassign $pin x top name direction
  set side [expr {abs($top - $north_edge) < 0.001 ? "north" : "notch"}]
  set left [expr {round(($x - $cell_width / 2) / $site) * $site}]
  set row 0
  while {[info exists row_end($side,$row)] && $row_end($side,$row) > $left} { incr row }
  set row_end($side,$row) [expr {$left + $cell_width}]
  if {$side eq "north"} {
    set bottom [expr {$north_edge + ($row + 1) * $row_height}]
  } else {
    set bottom [expr {$notch_edge - ($row + 2) * $row_height}]
  }
  set net [odb::dbNet_create $block $name]
  if {$direction eq "INPUT"} {
    set other [odb::dbInst_create $block $cell "drive_$name"]
    [$other findITerm X] connect $net
  } else {
    set other [odb::dbInst_create $block $cell "load_$name"]
    [$other findITerm A] connect $net
  }
  $other setOrient [expr {round($bottom / $row_height) % 2 ? "MX" : "R0"}]
  $other setLocation [dbu $left] [dbu $bottom]
  $other setPlacementStatus FIRM
  [$macro findITerm $name] connect $net
}
global_connect
puts "trial signal pins [llength $pins] cell rows [llength [array names row_end]]"

# routing on the block's signal layers
set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc $work/drc.rpt -verbose 1

# reach: the net's own wires join the block pin to the chip cell's pin
proc find {item} {
  while {$::parent($item) ne $item} { set item $::parent($item) }
  return $item
}
proc join_items {a b} { set ::parent([find $a]) [find $b] }
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach pin [lsort -index 2 $pins] {
  set name [lindex $pin 2]
  set net [$block findNet $name]
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend shapes [list [list [[$shape getTechLayer] getName] [placed $shape 0 0]]]
          continue
        }
        set via [$shape getVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        set via_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set via_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        set group {}
        foreach box [$via getBoxes] {
          lappend group [list [[$box getTechLayer] getName] [placed $box $via_x $via_y]]
        }
        lappend shapes $group
      }
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set group {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend group [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    lappend terminals [list [$inst getName] $group]
  }
  array unset ::parent
  set items {}
  set index 0
  foreach group [concat $shapes [lmap terminal $terminals { lindex $terminal 1 }]] {
    set first ""
    foreach item $group {
      set ::parent($index) $index
      lappend items [list $index {*}$item]
      if {$first eq ""} { set first $index } else { join_items $index $first }
      incr index
    }
  }
  foreach a $items {
    lassign $a a_index a_layer a_box
    foreach b $items {
      lassign $b b_index b_layer b_box
      if {$b_index <= $a_index || $a_layer ne $b_layer} continue
      lassign $a_box ax0 ay0 ax1 ay1
      lassign $b_box bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { join_items $a_index $b_index }
    }
  }
  set roots {}
  set offset [llength [concat {*}$shapes]]
  foreach terminal $terminals {
    lappend roots [find $offset]
    incr offset [llength [lindex $terminal 1]]
  }
  set reached [expr {[llength $shapes] > 0 && [llength $terminals] == 2 && [llength [lsort -unique $roots]] == 1}]
  puts "trial net $name [lindex $pin 3] [llength $shapes] shapes reached $reached"
}

check_antennas -verbose -report_file $work/antenna.rpt
write_db $work/trial.odb
puts "trial done"
