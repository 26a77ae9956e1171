# Left alone, global placement splits the bar by tone and fills tone 1's channel with tone 0's
# bay logic, whose nets then cross tone 1's queue column. The placer's own regions put cells
# over the SRAMs and in the notch. So the arm is closed to global placement, and each tone's bay
# cells are laid into rows of its own bay afterwards.

# labels: q<t> and c<t> for tone t's queue and calibration side, e for the rest; a
# combinational cell takes the majority label of the cells on its nets of low fanout
proc tse_region_label {name} {
  set name [string map {\\ {}} $name]
  if {[info exists ::env(TSE_HIER_PREFIX)]} {
    set prefix $::env(TSE_HIER_PREFIX)
    if {[string first $prefix $name] != 0} { return "" }
    set name [string range $name [string length $prefix] end]
  }
  set bay {write_q|held_q|used_q|write_address_q|write_last_q|entry_address_q|segment_address_q|segment_count_q|men_q|wen_q|ren_q|address_q|capture_q|read_data|read_bad|read_index|read_valid|index_[a-d]_q|valid_[a-d]_q|corrected_event|u_queue_ram|u_decode}
  if {[info exists ::env(TSE_BAY_EXTRA)]} { append bay "|$::env(TSE_BAY_EXTRA)" }
  if {[regexp "^u_tone\\\[(\\d+)\\\]\\.u_tone\\.u_queue\\.($bay)\[.\\\[\$\]" $name -> tone]} {
    return q$tone
  }
  if {[regexp {^u_tone\[(\d+)\]\.u_tone\.u_amp_cal\.(men_q|wen_q|ren_q|din_q|reg_rdata|u_write_gate|u_cal_ram)[.\[$]} $name -> tone]} {
    return c$tone
  }
  if {[regexp {^u_[a-z_0-9]+(\[\d+\])?[.]} $name]} {
    return e
  }
  return ""
}

proc tse_neighbours {inst} {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > $::env(TSE_REGION_FANOUT)} continue
    foreach other $pins {
      if {[$other getInst] ne $inst} { lappend list $other }
    }
  }
  return $list
}

# majority labels: each cell takes the label that most of its listed cells carry, the silent
# ones aside, until no label changes
proc tse_vote {label_name cells neighbours_name {silent_name ""}} {
  upvar $label_name label
  upvar $neighbours_name neighbours
  if {$silent_name ne ""} { upvar $silent_name silent }
  for {set round 0} {$round < 40} {incr round} {
    set changed 0
    foreach inst $cells {
      array unset votes
      array set votes {}
      foreach o $neighbours($inst) {
        if {[info exists label($o)] && ![info exists silent($o)]} { incr votes($label($o)) }
      }
      set best ""
      set most 0
      set tie 0
      foreach {l n} [array get votes] {
        if {$n > $most} { set best $l; set most $n; set tie 0 } elseif {$n == $most} { set tie 1 }
      }
      if {$best eq "" || $tie} continue
      if {![info exists label($inst)] || $label($inst) ne $best} {
        set label($inst) $best
        incr changed
      }
    }
    if {$changed == 0} break
  }
}

proc tse_region_labels {} {
  set block [ord::get_db_block]
  array set label {}
  array set silent {}
  set comb {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {![regexp -- $::env(TSE_TONE_REGEXP) [$inst getName] -> tone]} continue
      set label($inst) [expr {[[$inst getMaster] getName] eq $::env(TSE_QUEUE_MASTER) ? "q$tone" : "c$tone"}]
      continue
    }
    if {[$inst isFixed]} continue
    set l [tse_region_label [$inst getName]]
    if {$l ne ""} { set label($inst) $l } else { lappend comb $inst }

    # The calibration read's capture register casts no vote: its fan-out is the amplitude
    # multiplier, which would follow it into the bay and leave its product a long way
    # from the register that takes it.
    if {[string match *.u_amp_cal.reg_rdata* [string map {\\ {}} [$inst getName]]]} { set silent($inst) 1 }
  }
  array set neighbours {}
  foreach inst $comb {
    set list {}
    foreach iterm [tse_neighbours $inst] { lappend list [$iterm getInst] }
    set neighbours($inst) $list
  }
  tse_vote label $comb neighbours silent

  # where the flow config asks for it, the write data muxes of each queue join its bay: every
  # logic cell within TSE_BAY_MOUTH_DEPTH levels of a write register's data input
  if {[info exists ::env(TSE_BAY_MOUTH_DEPTH)]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {u_tone\[(\d+)\]\.u_tone\.u_queue\.write_q\[} [string map {\\ {}} [$inst getName]] -> tone]} continue
      set data [$inst findITerm D]
      if {$data eq "NULL"} continue
      set front [list $data]
      for {set level 0} {$level < $::env(TSE_BAY_MOUTH_DEPTH)} {incr level} {
        set next {}
        foreach iterm $front {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            set master [$driver getMaster]
            if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$driver isFixed]} continue
            set label($driver) q$tone
            foreach input [$driver getITerms] {
              if {[$input isInputSignal]} { lappend next $input }
            }
          }
        }
        set front $next
      }
    }
  }
  return [array get label]
}

# the arm is closed to global placement
proc tse_arm_block {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ::tse_arm_blockage [odb::dbBlockage_create $block 0 0 [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]]
}

proc tse_arm_unblock {} {
  if {[info exists ::tse_arm_blockage]} {
    odb::dbBlockage_destroy $::tse_arm_blockage
    unset ::tse_arm_blockage
  }
}

# rows filled from the south at the given utilization, each row in order of target x
proc tse_fill_rows {rows cells fill xname} {
  upvar $xname kx
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set by_x {apply {{a b} {expr {$::tse_key($a) < $::tse_key($b) ? -1 : ($::tse_key($a) > $::tse_key($b) ? 1 : 0)}}}}
  set index 0
  set count [llength $cells]
  set placed 0
  foreach row $rows {
    lassign $row y x0 x1 orient
    set room [expr {$fill * ($x1 - $x0)}]
    set take {}
    set used 0
    while {$index < $count && ($used < $room || $row eq [lindex $rows end])} {
      set inst [lindex $cells $index]
      lappend take $inst
      incr used [[$inst getMaster] getWidth]
      incr index
    }
    if {![llength $take]} continue
    foreach inst $take { set ::tse_key($inst) $kx($inst) }
    set take [lsort -command $by_x $take]
    set gap [expr {double($x1 - $x0 - $used) / ([llength $take] + 1)}]
    set x [expr {$x0 + $gap}]
    foreach inst $take {
      $inst setOrient $orient
      $inst setLocation [expr {$x0 + int(($x - $x0) / $site_width) * $site_width}] $y
      set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
      incr placed
    }
  }
  return $placed
}

# Each bay cell gets a target point: the mean of its SRAM pins, of the mouth of its
# channel for each net that leaves the bay, and of its bay neighbours' targets. Rows of the
# bay are then filled from the south in order of target height, at even utilization, and
# each row is filled in order of target x.
proc tse_bay_fill {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set mid_y [expr {[$die yMax] / 2}]
  set halo [expr {int($::env(TSE_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  array set queue {}
  array set cal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp -- $::env(TSE_TONE_REGEXP) [$inst getName] -> tone]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq $::env(TSE_QUEUE_MASTER)} { set queue($tone) $entry } else { set cal($tone) $entry }
  }

  array set label [tse_region_labels]
  set ::tse_bay_cells {}

  # logic that flow/slices.tcl gave to the sum or the register file stays out of the bays
  if {[array exists ::tse_cone]} {
    foreach inst [array names ::tse_cone] { unset -nocomplain label($inst) }
  }

  # write registers of the queues, and the cells that drive their data inputs
  array unset ::tse_mouth
  foreach inst [$block getInsts] {
    if {![regexp {u_queue\.write_q\[} [string map {\\ {}} [$inst getName]]]} continue
    set ::tse_mouth($inst) 1
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    set front [list $data]
    set depth [expr {[info exists ::env(TSE_BAY_MOUTH_DEPTH)] ? $::env(TSE_BAY_MOUTH_DEPTH) : 1}]
    for {set level 0} {$level < $depth} {incr level} {
      set next {}
      foreach iterm $front {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal] || [[$other getInst] isFixed]} continue
          set driver [$other getInst]
          if {[[$driver getMaster] findMTerm CLK] ne "NULL"} continue
          set ::tse_mouth($driver) 1
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { lappend next $input }
          }
        }
      }
      set front $next
    }
  }
  set report {}
  foreach tone [lsort [array names queue]] {
    lassign $queue($tone) qx0 qy0 qx1 qy1
    lassign $cal($tone) cx0 cy0 cx1 cy1
    set left [expr {$qx1 + $halo}]
    set mouth_x [expr {($left + $cx1) / 2.0}]
    set mouth_y [expr {$mid_y + 50000.0}]

    # cells and their fixed pulls
    set cells {}
    array unset kx
    array unset ky
    array unset fixed
    array unset links
    foreach inst [$block getInsts] {
      if {![info exists label($inst)] || [string range $label($inst) 1 end] ne $tone} continue
      if {[string index $label($inst) 0] ni {q c}} continue
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lappend cells $inst
      lappend ::tse_bay_cells $inst
      set fx {}
      set fy {}
      set links($inst) {}
      foreach iterm [tse_neighbours $inst] {
        set other [$iterm getInst]
        if {[[$other getMaster] isBlock]} {
          set box [$iterm getBBox]
          lappend fx [expr {([$box xMin] + [$box xMax]) / 2.0}]
          lappend fy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        } elseif {[info exists label($other)] && $label($other) in [list q$tone c$tone]} {
          lappend links($inst) $other
        } else {
          lappend fx $mouth_x
          lappend fy $mouth_y
        }
      }
      set fixed($inst) [list $fx $fy]
      set kx($inst) $mouth_x
      set ky($inst) [expr {$mid_y / 2.0}]
    }

    # targets by averaging, links inside the bay weighted to keep its clusters compact
    set weight $::env(TSE_BAY_LINK_WEIGHT)
    for {set round 0} {$round < 30} {incr round} {
      foreach inst $cells {
        lassign $fixed($inst) fx fy
        set sx 0.0
        set sy 0.0
        set n 0
        foreach x $fx y $fy { set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n }
        foreach other $links($inst) {
          set sx [expr {$sx + $weight * $kx($other)}]
          set sy [expr {$sy + $weight * $ky($other)}]
          incr n $weight
        }
        if {$n} {
          set kx($inst) [expr {$sx / $n}]
          set ky($inst) [expr {$sy / $n}]
        }
      }
    }

    # rows of the bay: narrow beside the calibration SRAM, wide above it
    set narrow {}
    set wide {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y [$box yMin]
      if {$y < [$core yMin] || $y + $row_height > $mid_y} continue
      if {[$box xMax] <= $left || [$box xMin] >= $cx1} continue
      set x0 [expr {max([$box xMin], $left)}]
      if {$y < $cy1 + $halo} {
        set x1 [expr {min([$box xMax], $cx0 - $halo)}]
        if {$x1 - $x0 >= 10 * $site_width} { lappend narrow [list $y $x0 $x1 [$row getOrient]] }
      } else {
        set x1 [expr {min([$box xMax], $cx1)}]
        if {$x1 - $x0 >= 10 * $site_width} { lappend wide [list $y $x0 $x1 [$row getOrient]] }
      }
    }
    set narrow [lsort -integer -index 0 $narrow]
    set wide [lsort -integer -index 0 $wide]

    # calibration cells fill the narrow rows up to TSE_BAY_NARROW_FILL; the queue's cells and
    # the rest fill the wide rows
    foreach inst $cells { set ::tse_key($inst) $ky($inst) }
    set by_height {apply {{a b} {expr {$::tse_key($a) < $::tse_key($b) ? -1 : ($::tse_key($a) > $::tse_key($b) ? 1 : 0)}}}}
    set order [lsort -command $by_height $cells]
    set calibration {}
    set rest {}
    foreach inst $order {
      if {[string index $label($inst) 0] eq "c"} { lappend calibration $inst } else { lappend rest $inst }
    }
    set narrow_room 0
    foreach row $narrow { incr narrow_room [expr {[lindex $row 2] - [lindex $row 1]}] }
    set room [expr {$::env(TSE_BAY_NARROW_FILL) * $narrow_room}]
    set used 0
    set low {}
    foreach inst $calibration {
      set w [[$inst getMaster] getWidth]
      if {$used + $w <= $room} { lappend low $inst; incr used $w } else { lappend rest $inst }
    }
    set rest [lsort -command $by_height $rest]
    set narrow_fill [expr {double($used) / $narrow_room}]
    set placed [tse_fill_rows $narrow $low $narrow_fill kx]

    # the queue's write register and the cells on its data inputs take the top rows, at the
    # bay's mouth, where the stream and register data arrive from the bar
    set mouth_note ""
    if {[info exists ::env(TSE_BAY_MOUTH_FILL)]} {
      set mouth {}
      set others {}
      set width 0
      foreach inst $rest {
        if {[info exists ::tse_mouth($inst)]} {
          lappend mouth $inst
          incr width [[$inst getMaster] getWidth]
        } else {
          lappend others $inst
        }
      }
      set need [expr {$width / $::env(TSE_BAY_MOUTH_FILL)}]
      set reach [expr {int($::env(TSE_BAY_MOUTH_REACH) * [$block getDbUnitsPerMicron])}]
      set room 0
      set count 0
      set top {}
      foreach row [lreverse $wide] {
        if {$room >= $need} break
        lassign $row y x0 x1 orient
        set x0 [expr {max($x0, int(($qx1 + $cx0) / 2) - $reach)}]
        set x1 [expr {min($x1, int(($qx1 + $cx0) / 2) + $reach)}]
        set top [linsert $top 0 [list $y $x0 $x1 $orient]]
        incr room [expr {$x1 - $x0}]
        incr count
      }
      set wide [lrange $wide 0 end-$count]
      incr placed [tse_fill_rows $top $mouth [expr {double($width) / $room}] kx]
      set rest $others
      set mouth_note [format ", %d at the mouth in %d rows" [llength $mouth] $count]
    }
    set wide_room 0
    foreach row $wide { incr wide_room [expr {[lindex $row 2] - [lindex $row 1]}] }
    set width 0
    foreach inst $rest { incr width [[$inst getMaster] getWidth] }
    set wide_fill [expr {double($width) / $wide_room}]
    if {$wide_fill > 0.85} { error "tse bays: tone $tone needs [format %.0f [expr {100 * $wide_fill}]]% of the wide part of its bay" }
    incr placed [tse_fill_rows $wide $rest $wide_fill kx]
    lappend report [format "tone %s %d cells, %d beside the calibration SRAM at %.0f%%, the rest at %.0f%%%s" \
      $tone $placed [llength $low] [expr {100 * $narrow_fill}] [expr {100 * $wide_fill}] $mouth_note]
  }
  array unset ::tse_key
  puts "tse bays: [join $report {, }]"
}
