# Hand-off views of the routed block, one corner a session (TSE_VIEW_CORNER, with CORNERS
# set to that corner alone): with several corners loaded, the fast model would take the
# slow corner's clock-to-output and hide hold misses at the top. The abstract LEF is
# written in the slow session only.
set script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract
set corner $::env(TSE_VIEW_CORNER)
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne $corner} {
  error "views: CORNERS must be $corner alone, not $::env(CORNERS)"
}

# Input arcs would carry the constraints' driving cell, which the chip's own driver
# replaces, so the views are timed without it.
set file [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $file]
close $file
set file [open $::env(RESULTS_DIR)/6_final_views.sdc w]
puts $file [join [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell\s}] \n]
close $file
load_design 6_final.odb 6_final_views.sdc

# parasitics on sign-off's scale for the corner
set spef $::env(RESULTS_DIR)/[expr {$corner eq "typ" ? "6_final.spef" : "6_final_$corner.spef"}]
if {![file exists $spef]} { error "views: no parasitics $spef" }
read_spef $spef
set_propagated_clock [all_clocks]
# the model carries the block's own insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
set out $::env(TSE_VIEWS_DIR)
file mkdir $out
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner ne "typ"} {
  file copy -force $spef $out/$::env(DESIGN_NAME)_$corner.spef
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef

  # write_abstract_lef obstructs the whole bounding box, notch included. The obstructions
  # are cut back to the L, and the L is given on the OVERLAP layer, so that the DAC
  # interface macro can stand in the notch.
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal1"} { lappend notch $box }
  }
  if {[llength $notch] != 1} { error "views: expected one TopMetal1 obstruction for the notch, found [llength $notch]" }
  set notch [lindex $notch 0]
  if {[$notch xMax] != [$die xMax] || [$notch yMin] != [$die yMin]} {
    error "views: the notch obstruction is not at the southeast corner"
  }
  set arm [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
    [expr {[$notch xMin] / $unit}] [expr {[$notch yMax] / $unit}]]
  set bar [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$notch yMax] / $unit}] \
    [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
  set file [open $out/$::env(DESIGN_NAME).lef]
  set lef [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions]} { error "views: no OBS in the abstract" }
  set layers [regexp -all -inline {LAYER \S+} $obstructions]
  if {![llength $layers]} { error "views: the abstract obstructs no layer" }

  # TopMetal1 inside the L carries the supply straps and nothing else
  set top [[ord::get_db_tech] findLayer TopMetal1]
  set straps {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    lappend supplies [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $top} continue
        dict lappend straps [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[dict size $straps] != 2} { error "views: expected TopMetal1 straps on two supply pins, found [dict keys $straps]" }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        } else {
          lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach box $boxes {
          lassign $box layer left bottom right upper
          if {[$layer getNumber] < [$top getNumber]} continue
          set inside 0
          if {$layer eq $top && [dict exists $straps [$net getName]]} {
            foreach strap [dict get $straps [$net getName]] {
              lassign $strap strap_left strap_bottom strap_right strap_top
              if {$left >= $strap_left && $bottom >= $strap_bottom && $right <= $strap_right && $upper <= $strap_top} {
                set inside 1
              }
            }
          }
          if {!$inside} { error "views: [$net getName] has a [$layer getName] shape outside its straps at [expr {$left / $unit}] [expr {$bottom / $unit}]" }
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $layer_codes && [[$decoder getLayer] getNumber] >= [$top getNumber]} {
        error "views: signal net [$net getName] is routed on [[$decoder getLayer] getName]"
      }
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set master_layers [lmap obstruction [$master getObstructions] { $obstruction getTechLayer }]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend master_layers {*}[lmap box [$mpin getGeometry] { $box getTechLayer }]
        }
      }
      foreach layer $master_layers {
        if {$layer ne "NULL" && [$layer getNumber] >= [$top getNumber]} {
          error "views: cell [$master getName] has shapes on [$layer getName]"
        }
      }
    }
  }

  # The straps are left open on TopMetal1 for the chip's TopVia2. Each slot keeps the layer's
  # spacing from its strap, so that a tool reading the obstruction as metal finds no spacing
  # fault beside a strap. The tech LEF gives TopMetal1 one plain spacing and no width table.
  if {[$top hasV55SpacingRules] || [$top hasTwoWidthsSpacingRules] || [llength [$top getTechLayerSpacingTablePrlRules]]} {
    error "views: TopMetal1 has width-dependent spacing, which the strap slots do not follow"
  }
  set gap [$top getSpacing]
  set slots {}
  foreach net [lsort [dict keys $straps]] {
    foreach strap [dict get $straps $net] {
      lassign $strap left bottom right upper
      lappend slots [list [expr {$left - $gap}] [expr {max($bottom - $gap, [$die yMin])}] \
        [expr {$right + $gap}] [expr {min($upper + $gap, [$die yMax])}]]
    }
  }
  set edges [list [$die xMin] [$notch xMin] [$die xMax]]
  foreach slot $slots { lappend edges [lindex $slot 0] [lindex $slot 2] }
  set edges [lsort -integer -unique [lmap x $edges { expr {min(max($x, [$die xMin]), [$die xMax])} }]]
  set columns {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set open [list [list [expr {$left < [$notch xMin] ? [$die yMin] : [$notch yMax]}] [$die yMax]]]
    foreach slot $slots {
      lassign $slot slot_left slot_bottom slot_right slot_top
      if {$slot_left > $left || $slot_right < $right} continue
      set remaining {}
      foreach span $open {
        lassign $span bottom upper
        if {$bottom < min($upper, $slot_bottom)} { lappend remaining [list $bottom [expr {min($upper, $slot_bottom)}]] }
        if {max($bottom, $slot_top) < $upper} { lappend remaining [list [expr {max($bottom, $slot_top)}] $upper] }
      }
      set open $remaining
    }
    if {[llength $columns] && [lindex $columns end 1] == $left && [lindex $columns end 2] eq $open} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $open]
    }
  }
  set covered {}
  foreach column $columns {
    lassign $column left right open
    foreach span $open {
      lassign $span bottom upper
      lappend covered [format "%.3f %.3f %.3f %.3f" [expr {$left / $unit}] [expr {$bottom / $unit}] \
        [expr {$right / $unit}] [expr {$upper / $unit}]]
    }
  }

  set shapes {}
  foreach layer [concat [lmap layer $layers { lindex $layer 1 }] OVERLAP] {
    lappend shapes "    LAYER $layer ;"
    foreach rect [expr {$layer eq "TopMetal1" ? $covered : [list $arm $bar]}] {
      lappend shapes "     RECT  $rect ;"
    }
  }
  set lef [regsub {\n  OBS\n.*?\n  END\n} $lef "\n  OBS\n[join $shapes \n]\n  END\n"]

  # Antenna figures of the signal pins. odb's Tcl interface has no getter for a cell pin's
  # gate or diffusion area, so the figures come from its Python interface, run on the same
  # database.
  set figures $::env(REPORTS_DIR)/abstract_antenna.txt
  puts [exec $::env(OPENROAD_EXE) -python -no_init -exit -threads 1 $script_dir/abstract_antenna.py \
    $::env(RESULTS_DIR)/6_final.odb $figures 2>@1]
  set file [open $figures]
  set antenna {}
  foreach line [split [string trimright [read $file] \n] \n] {
    lassign [split $line \t] pin statement
    dict lappend antenna $pin $statement
  }
  close $file
  set pin ""
  set lines {}
  foreach line [split $lef \n] {
    regexp {^  PIN (\S+)$} $line -> pin
    if {$line eq "    PORT" && $pin ni $supplies} {
      if {![dict exists $antenna $pin]} { error "views: no antenna figures for pin $pin" }
      foreach statement [dict get $antenna $pin] {
        lappend lines [expr {[string match ANTENNAGATEAREA* $statement] ? "      " : "    "}]$statement
      }
      dict unset antenna $pin
    }
    lappend lines $line
  }
  if {[dict size $antenna]} { error "views: antenna figures for pins that the abstract lacks: [dict keys $antenna]" }
  set lef [join $lines \n]

  set file [open $out/$::env(DESIGN_NAME).lef w]
  puts -nonewline $file $lef
  close $file

  # The antenna diodes stay in the netlist, so that a flat analysis gets their pin
  # capacitance and the netlist matches the GDS. Fill, taps and decaps are left out.
  set removed [lsearch -all -inline -not -exact [find_physical_only_masters] sg13g2_antennanp]
  write_verilog -remove_cells $removed $out/$::env(DESIGN_NAME).v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $out/$::env(DESIGN_NAME).gds
}
