# Antenna diodes at the SRAMs, before global routing.
#
# A gate's metal counts against the antenna rule up to the layer at which a driver or diode
# joins it. The router's check_antennas reads an SRAM from its LEF, and the kit's deck counts
# any diffusion on a net, so neither sees a gate inside an SRAM whose input wire reaches its
# driver over a higher layer, nor a gate whose wire from an SRAM output does so; the strict
# check on the GDS (scripts/antenna_strict.sh) does. Each input pin of an SRAM therefore gets
# a diode in the row at the pin, just outside the halo, and each gate that an SRAM output
# drives gets one beside it, so that the diode joins the gate's net on the lowest layers
# wherever the router takes the rest. The legalizer then places them. The script runs after
# detailed placement, again before global routing and in the ECO, each time for the pins that
# repair left without a diode. Diodes are named
# tse_diode_*, and scripts/check_floorplan.py holds their count and distance.
source $::env(TSE_FLOW)/beside_pin.tcl

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "diodes: no sg13g2_antennanp" }

proc tse_diode_on {net index} {
  set inst [odb::dbInst_create $::tse_pin_block $::tse_diode_master "tse_diode_$index"]
  if {$inst eq "NULL"} { error "diodes: tse_diode_$index not created" }
  [$inst findITerm A] connect $net
  return $inst
}
set ::tse_diode_master $diode_master

# a diode already on the net within the reach of the pin serves it, so that the script can run
# again after repair has added gates
set reach [expr {round($::env(TSE_DIODE_REACH) * [$block getDbUnitsPerMicron])}]
proc tse_diode_near {net iterm reach} {
  set box [$iterm getBBox]
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set dbox [[$other getInst] getBBox]
    set dx [expr {max(0, [$box xMin] - [$dbox xMax], [$dbox xMin] - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - [$dbox yMax], [$dbox yMin] - [$box yMax])}]
    if {$dx + $dy <= $reach} { return 1 }
  }
  return 0
}

# A diode is a load to the Liberty's fanout limit (default_max_fanout), which repair does not
# count diodes against, so a net that the diode would take over the limit gets none and is
# listed. Sign-off counts a diode as capacitance and not as fanout. Before the tree is built, the SRAM
# clock pins wait for their own branch (flow/cts_pre.tcl).
set fanout_limit $::env(TSE_DIODE_FANOUT_LIMIT)
set before_tree [expr {![info exists ::tse_diodes_after_tree] || !$::tse_diodes_after_tree}]
proc tse_diode_room {net limit} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return [expr {$loads < $limit}]
}

set index 0
foreach inst [$block getInsts] {
  if {[regexp {^tse_diode_(\d+)$} [$inst getName] -> number] && $number >= $index} { set index [expr {$number + 1}] }
}
set at_inputs 0
set at_loads 0
set served 0
set no_room {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$pin isInputSignal]} {
      if {$before_tree && [[$pin getMTerm] getName] eq "A_CLK"} continue
      if {[tse_diode_near $net $pin $reach]} { incr served; continue }
      if {![tse_diode_room $net $fanout_limit]} { lappend no_room "[$sram getName]/[[$pin getMTerm] getName]"; continue }
      tse_beside_pin [tse_diode_on $net $index] $pin
      incr index
      incr at_inputs
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock] || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[tse_diode_near $net $load $reach]} { incr served; continue }
        if {![tse_diode_room $net $fanout_limit]} { lappend no_room "[$gate getName]/[[$load getMTerm] getName]"; continue }
        set diode [tse_diode_on $net $index]
        set box [$gate getBBox]
        $diode setOrient [$gate getOrient]
        $diode setLocation [expr {[$box xMin] - [$diode_master getWidth]}] [$box yMin]
        $diode setPlacementStatus PLACED
        incr index
        incr at_loads
      }
    }
  }
}
# TSE_DIODE_FIXED = 1 holds the diodes that stand where a legalization left them (FIRM), so
# that no later legalization (the tree's, the antenna repair's, the ECO's) pushes one away from
# its pin; the new ones are fixed once the legalizer has placed them.
set fixed [expr {[info exists ::env(TSE_DIODE_FIXED)] && $::env(TSE_DIODE_FIXED)}]
# the ECO legalizes its new cells itself, with the others locked (flow/eco_incremental.tcl)
global_connect
if {![info exists ::tse_diodes_legalize] || $::tse_diodes_legalize} {
  detailed_placement
  check_placement
  if {$fixed} {
    set held 0
    foreach inst [$block getInsts] {
      if {![string match tse_diode_* [$inst getName]]} continue
      $inst setPlacementStatus FIRM
      incr held
    }
    puts "diodes: $held held where they stand (TSE_DIODE_FIXED)"
  }
}

# distance from each diode to the nearest other pin of its net, after legalization
set worst 0.0
foreach inst [$block getInsts] {
  if {![string match tse_diode_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set box [$inst getBBox]
  set best ""
  foreach other [$net getITerms] {
    if {[$other getInst] eq $inst} continue
    set obox [$other getBBox]
    set dx [expr {max(0, [$box xMin] - [$obox xMax], [$obox xMin] - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - [$obox yMax], [$obox yMin] - [$box yMax])}]
    set distance [expr {($dx + $dy) / double([$block getDbUnitsPerMicron])}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  if {$best ne "" && $best > $worst} { set worst $best }
}
puts [format "diodes: %d added at SRAM inputs, %d at gates that SRAM outputs drive, %d pins already served, %d left without for the fanout limit; farthest %.2f um from a pin of its net" \
  $at_inputs $at_loads $served [llength $no_room] $worst]
foreach name $no_room { puts "diodes: no room under the fanout limit of $fanout_limit: $name" }
