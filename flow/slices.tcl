# Tone slices of the bar, west to east in the order of the bays, with widths from each tone's
# cell area. A tone's cells are held to its slice through global placement only. The shared
# logic gets what the slices leave: a strip along the north edge for the stream input, the
# registers and the APB slave, and a box at the notch's inner corner for the tone sum.

# cells under u_tone[t] belong to tone t, other named cells are shared (s); a cell without a
# name takes the label that most cells on its nets of low fanout carry
proc tse_tone_labels {} {
  set block [ord::get_db_block]
  set prefix [expr {[info exists ::env(TSE_HIER_PREFIX)] ? $::env(TSE_HIER_PREFIX) : ""}]
  set pattern "^[string map {. \\.} $prefix]u_tone\\\[(\\d+)\\\]\\."
  array set label {}
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> tone]} {
      set label($inst) $tone
    } elseif {[string match "${prefix}u_*" $name] || [string match "${prefix}reset*" $name]} {
      set label($inst) s
    } else {
      lappend open $inst
    }
  }
  array set neighbours {}
  foreach inst $open {
    set list {}
    foreach iterm [tse_neighbours $inst] { lappend list [$iterm getInst] }
    set neighbours($inst) $list
  }
  for {set round 0} {$round < 40} {incr round} {
    set changed 0
    foreach inst $open {
      array unset votes
      array set votes {}
      foreach other $neighbours($inst) {
        if {[info exists label($other)]} { incr votes($label($other)) }
      }
      set best ""
      set most 0
      set tie 0
      foreach {tone count} [array get votes] {
        if {$count > $most} { set best $tone; set most $count; set tie 0 } elseif {$count == $most} { set tie 1 }
      }
      if {$best eq "" || $tie} continue
      if {![info exists label($inst)] || $label($inst) ne $best} {
        set label($inst) $best
        incr changed
      }
    }
    if {$changed == 0} break
  }
  return [array get label]
}

# boxes of a rectangle less another
proc tse_box_less {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut c0 d0 c1 d1
  if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} { return [list $box] }
  set pieces {}
  if {$d1 < $y1} { lappend pieces [list $x0 $d1 $x1 $y1] }
  if {$d0 > $y0} { lappend pieces [list $x0 $y0 $x1 $d0] }
  set b0 [expr {max($y0, $d0)}]
  set b1 [expr {min($y1, $d1)}]
  if {$c0 > $x0} { lappend pieces [list $x0 $b0 $c0 $b1] }
  if {$c1 < $x1} { lappend pieces [list $c1 $b0 $x1 $b1] }
  return $pieces
}

proc tse_slices {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row [[lindex [$block getRows] 0] getSite]
  set site [$row getWidth]
  set row_height [$row getHeight]
  set density $::env(TSE_SHARED_DENSITY)
  set bar_bottom [expr {[$die yMax] / 2 + ([$core yMin] - [$die yMin])}]
  set bar_bottom [expr {[$core yMin] + int(ceil(double($bar_bottom - [$core yMin]) / $row_height)) * $row_height}]
  set prefix [expr {[info exists ::env(TSE_HIER_PREFIX)] ? $::env(TSE_HIER_PREFIX) : ""}]

  array set label [tse_tone_labels]
  array set area {}
  array set members {}
  set shared 0.0
  set sum 0.0
  foreach {inst tone} [array get label] {
    set master [$inst getMaster]
    set cell [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$tone eq "s"} {
      if {[string match "${prefix}u_sum.*" [$inst getName]]} {
        set sum [expr {$sum + $cell}]
      } else {
        set shared [expr {$shared + $cell}]
      }
      continue
    }
    set area($tone) [expr {[info exists area($tone)] ? $area($tone) + $cell : $cell}]
    lappend members($tone) $inst
  }
  set tones [lsort -integer [array names area]]
  set total 0.0
  foreach tone $tones { set total [expr {$total + $area($tone)}] }

  # shared strip along the north edge, on whole rows
  set width [expr {[$core xMax] - [$core xMin]}]
  set rows [expr {int(ceil($shared / $density / $width / $row_height))}]
  set strip_bottom [expr {[$core yMax] - $rows * $row_height}]

  # tone sum box at the inner corner, on the notch's horizontal inner edge
  set sum_rows $::env(TSE_SUM_ROWS)
  set sum_width [expr {int(ceil($sum / $density / ($sum_rows * $row_height) / $site)) * $site}]
  set sum_left [expr {[$die xMax] / 2}]
  set sum_box [list $sum_left $bar_bottom [expr {$sum_left + $sum_width}] [expr {$bar_bottom + $sum_rows * $row_height}]]

  # slice widths in proportion to area, on the site grid
  set left [$core xMin]
  set report {}
  foreach tone $tones {
    if {$tone == [lindex $tones end]} {
      set right [$core xMax]
    } else {
      set right [expr {$left + round($width * $area($tone) / $total / $site) * $site}]
    }
    set region [odb::dbRegion_create $block tse_tone_$tone]
    set room 0.0
    foreach box [tse_box_less [list $left $bar_bottom $right $strip_bottom] $sum_box] {
      odb::dbBox_create $region {*}$box
      lassign $box x0 y0 x1 y1
      set room [expr {$room + double($x1 - $x0) * ($y1 - $y0)}]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region tse_tone_$tone]
    foreach inst $members($tone) { $group addInst $inst }
    lappend report [format "tone %s x %.2f to %.2f um, %d cells, %.0f%% of its slice" $tone \
      [expr {$left / $unit}] [expr {$right / $unit}] [llength $members($tone)] [expr {100 * $area($tone) / $room}]]
    set left $right
  }
  puts "tse slices: [join $report {, }]"
  puts [format "tse slices: shared strip %d rows from y %.2f um, %.0f um2 of cells; sum box %.2f x %.2f um at x %.2f um" \
    $rows [expr {$strip_bottom / $unit}] [expr {$shared / $unit / $unit}] [expr {$sum_width / $unit}] \
    [expr {$sum_rows * $row_height / $unit}] [expr {$sum_left / $unit}]]
}

# the slices guide global placement only; legalization and the bays follow without them
proc tse_slices_release {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {![string match tse_tone_* [$region getName]]} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
