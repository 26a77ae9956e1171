# Tone slices of the bar, west to east in the order of the bays, with widths from each tone's
# cell area. A tone's cells are held to its slice through global placement only. The bay cells
# are held to the arm, which flow/bays.tcl then lays out bay by bay. The shared logic gets what
# the slices leave, each part sized from its own cells: a strip above the bays' mouths for the
# stream input, the top rows of the middle slice for the registers and the APB slave, and a box
# at the notch's inner corner for the tone sum.
#
# The placer counts every placement blockage of the core into each region's fixed area, so the
# notch's blockage is lifted while the regions stand; the notch has no rows, so the placer keeps
# out of it all the same.

# cells under u_tone[t] belong to tone t, the stream input's to the stream box, other named cells
# to the register box; a cell without a name takes the label that most of the cells it drives
# carry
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
    } elseif {[string match "${prefix}g_rotation.*" $name]} {
      set label($inst) m
    } elseif {[string match "${prefix}u_stream_in.*" $name]} {
      set label($inst) stream
    } elseif {[string match "${prefix}u_*" $name] || [string match "${prefix}reset*" $name]} {
      set label($inst) registers
    } else {
      lappend open $inst
    }
  }
  # a cell goes where the cells that it drives go, so that logic stands by the registers it
  # feeds and the long wires start at registers
  array set neighbours {}
  foreach inst $open {
    set list {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $::env(TSE_REGION_FANOUT)} continue
      foreach other $pins {
        if {[$other getInst] ne $inst} { lappend list [$other getInst] }
      }
    }
    set neighbours($inst) $list
  }
  # the rotation presum reads every tone's head and feeds every tone's phase, so it goes to
  # the middle slice
  set tones {}
  foreach {inst tone} [array get label] {
    if {[string is integer $tone] && $tone ni $tones} { lappend tones $tone }
  }
  set middle [lindex [lsort -integer $tones] [expr {[llength $tones] / 2}]]
  foreach {inst tone} [array get label] {
    if {$tone eq "m"} { set label($inst) $middle }
  }

  tse_vote label $open neighbours
  return [array get label]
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
  array set bay [tse_region_labels]

  # The tone sum and the register file's read response go where their registers go, with all
  # the logic back to the registers that feed them, so that no select or adder is pulled into
  # a tone's slice or a bay and crosses the bar twice.
  array unset ::tse_cone
  foreach {pattern name} [list "${prefix}u_sum.*" sum "${prefix}u_regs.response_*" registers] {
    set front {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        set ::tse_cone($inst) $name
        lappend front $inst
      }
    }
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
          foreach other [[$iterm getNet] getITerms] {
            set driver [$other getInst]
            if {![$other isOutputSignal] || [info exists ::tse_cone($driver)]} continue
            if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
            set ::tse_cone($driver) $name
            lappend next $driver
          }
        }
      }
      set front $next
    }
  }
  foreach {inst name} [array get ::tse_cone] {
    set label($inst) $name
    unset -nocomplain bay($inst)
  }

  # what no vote reached: beside an SRAM to the arm, else to the register box
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [info exists label($inst)]} continue
    set label($inst) registers
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::env(TSE_REGION_FANOUT)} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} { set bay($inst) q }
      }
    }
  }
  set arm_cells {}
  foreach {inst name} [array get bay] {
    if {[string index $name 0] in {q c} && ![[$inst getMaster] isBlock]} {
      lappend arm_cells $inst
      unset -nocomplain label($inst)
    }
  }
  array set area {}
  array set members {}
  foreach {inst tone} [array get label] {
    set master [$inst getMaster]
    set cell [expr {double([$master getWidth]) * [$master getHeight]}]
    set area($tone) [expr {[info exists area($tone)] ? $area($tone) + $cell : $cell}]
    lappend members($tone) $inst
  }
  set stream $area(stream)
  set registers $area(registers)
  set sum $area(sum)
  foreach shared {stream registers sum} { unset area($shared) }
  set tones [lsort -integer [array names area]]
  set total 0.0
  foreach tone $tones { set total [expr {$total + $area($tone)}] }

  set width [expr {[$core xMax] - [$core xMin]}]
  set margin_x [expr {[$core xMin] - [$die xMin]}]
  set arm_right [expr {[$die xMax] / 2 - $margin_x}]

  # stream input right above the bays' mouths, on whole rows: its handshake with each queue is
  # combinational both ways, so it stands by the queues, and only its port paths cross the bar
  set rows [expr {int(ceil($stream / $density / ($arm_right - [$core xMin]) / $row_height))}]
  set stream_box [list [$core xMin] $bar_bottom $arm_right [expr {$bar_bottom + $rows * $row_height}]]

  # tone sum box at the inner corner, on the notch's horizontal inner edge
  set sum_rows $::env(TSE_SUM_ROWS)
  set sum_width [expr {int(ceil($sum / $density / ($sum_rows * $row_height) / $site)) * $site}]
  set sum_left [expr {[$die xMax] / 2}]
  set sum_box [list $sum_left $bar_bottom [expr {$sum_left + $sum_width}] [expr {$bar_bottom + $sum_rows * $row_height}]]

  # Every region is one rectangle. The global placer spreads a region's cells over the region's
  # bounding box, cut-outs included: in dual-2 the tone slices, drawn round the shared boxes,
  # overlapped the register box, and the placer put tone 2's cells and the registers into the same
  # rows, legalised at 92 to 99% of their area, where detailed routing did not end
  # (runs/tse3_pass.rst). Each slice therefore runs from the top of the shared boxes below it to
  # the core's top, and the registers and the APB slave take the top rows of the middle slice,
  # which every tone and the stream input reach alike, sized at their own density. Slice widths
  # give every slice the same density: with h the height of a slice, a its cells and R the
  # register box's area, the other slices take a/(d h) and the middle one (a/d + R)/h of the
  # width, which sets d; the heights follow the widths, so the widths are found again until they
  # stand.
  set register_density $density
  if {[info exists ::env(TSE_REGISTER_DENSITY)] && $::env(TSE_REGISTER_DENSITY) ne ""} {
    set register_density $::env(TSE_REGISTER_DENSITY)
  }
  set register_room [expr {$registers / $register_density}]
  set bottom_boxes [list $stream_box $sum_box]
  set last [lindex $tones end]
  set host [lindex $tones [expr {[llength $tones] / 2}]]
  set widths {}
  foreach tone $tones { lappend widths [expr {$width * $area($tone) / $total}] }
  for {set pass 0} {$pass < 20} {incr pass} {
    set left [$core xMin]
    array unset bottom
    foreach tone $tones w $widths {
      set right [expr {$left + $w}]
      set bottom($tone) $bar_bottom
      foreach box $bottom_boxes {
        lassign $box b0 c0 b1 c1
        if {$b0 < $right && $b1 > $left} { set bottom($tone) [expr {max($bottom($tone), $c1)}] }
      }
      set left $right
    }
    set weight 0.0
    foreach tone $tones { set weight [expr {$weight + $area($tone) / ([$core yMax] - $bottom($tone))}] }
    set d [expr {$weight / ($width - $register_room / ([$core yMax] - $bottom($host)))}]
    set next {}
    foreach tone $tones {
      set w [expr {$area($tone) / $d / ([$core yMax] - $bottom($tone))}]
      if {$tone == $host} { set w [expr {$w + $register_room / ([$core yMax] - $bottom($tone))}] }
      lappend next $w
    }
    set moved [tcl::mathfunc::max 0 {*}[lmap a $widths b $next { expr {abs($a - $b)} }]]
    set widths $next
    if {$moved < $site} break
  }

  # the slices on the site grid, west to east
  set left [$core xMin]
  set report {}
  set slices {}
  foreach tone $tones w $widths {
    if {$tone == $last} {
      set right [$core xMax]
    } else {
      set right [expr {$left + round($w / $site) * $site}]
    }
    dict set slices $tone [list $left $bottom($tone) $right [$core yMax]]
    set left $right
  }
  lassign [dict get $slices $host] x0 y0 x1 y1
  set register_rows [expr {int(ceil($register_room / ($x1 - $x0) / $row_height))}]
  set register_box [list $x0 [expr {$y1 - $register_rows * $row_height}] $x1 $y1]
  dict set slices $host [list $x0 $y0 $x1 [lindex $register_box 1]]

  foreach tone $tones {
    set box [dict get $slices $tone]
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block tse_tone_$tone]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region tse_tone_$tone]
    foreach inst $members($tone) { $group addInst $inst }
    lappend report [format "tone %s x %.2f to %.2f, y %.2f to %.2f um, %d cells, %.0f%% of its slice" $tone \
      [expr {$x0 / $unit}] [expr {$x1 / $unit}] [expr {$y0 / $unit}] [expr {$y1 / $unit}] \
      [llength $members($tone)] [expr {100 * $area($tone) / (double($x1 - $x0) * ($y1 - $y0))}]]
  }
  puts "tse slices: [join $report {, }]"

  # the shared boxes
  foreach {name box} [list stream $stream_box registers $register_box sum $sum_box] {
    set region [odb::dbRegion_create $block tse_$name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region tse_$name]
    foreach inst $members($name) { $group addInst $inst }
  }

  # the arm, for the bay cells
  set region [odb::dbRegion_create $block tse_arm]
  odb::dbBox_create $region [$core xMin] [$core yMin] $arm_right $bar_bottom
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region tse_arm]
  foreach inst $arm_cells { $group addInst $inst }

  # the notch's blockage, lifted until the regions go
  set ::tse_lifted {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::tse_lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  foreach {name box} [list stream $stream_box registers $register_box sum $sum_box] {
    lassign $box x0 y0 x1 y1
    puts [format "tse slices: %s box x %.2f to %.2f, y %.2f to %.2f um" $name \
      [expr {$x0 / $unit}] [expr {$x1 / $unit}] [expr {$y0 / $unit}] [expr {$y1 / $unit}]]
  }
  puts [format "tse slices: shared cells %.0f um2 for the stream input, %.0f for the registers, %.0f for the sum" \
    [expr {$stream / $unit / $unit}] [expr {$registers / $unit / $unit}] [expr {$sum / $unit / $unit}]]
}

# the slices guide global placement only; legalization and the bays follow without them
proc tse_slices_release {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {![string match tse_* [$region getName]]} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  foreach box $::tse_lifted { odb::dbBlockage_create $block {*}$box }
  set ::tse_lifted {}
}
