source $::env(TSE_FLOW)/clock.tcl
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# SRAM branch: taken at the clock port, ahead of the register tree's root buffer
set root [$block findNet $::tse_sram_clock_net]
foreach name $::tse_sram_clock_pins {
  [$block findITerm $name] connect $root
}
estimate_parasitics -placement
set port [lindex [$root getBTerms] 0]
if {$port eq ""} {
  # the clock port's own buffer drives the net
  set driver [[$root getFirstOutput] getInst]
  set port [lindex [[[$driver findITerm A] getNet] getBTerms] 0]
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set x [expr {[$port_box xMin] / $unit - 10.0}]
set y [expr {[$port_box yMax] / $unit + 10.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$root getName] -load_pins $::tse_sram_clock_pins \
  -location [list $x $y] -buffer_name sram_clock_root -net_name sram_clock

# repeaters toward the SRAMs' middle, one each 300 um at most, all on this branch alone
set sum_x 0.0
set sum_y 0.0
foreach name $::tse_sram_clock_pins {
  set box [[$block findITerm $name] getBBox]
  set sum_x [expr {$sum_x + [$box xMin] / $unit}]
  set sum_y [expr {$sum_y + [$box yMin] / $unit}]
}
set count [llength $::tse_sram_clock_pins]
set end_x [expr {$sum_x / $count}]
set end_y [expr {$sum_y / $count}]
set steps [expr {int(ceil((abs($end_x - $x) + abs($end_y - $y)) / 300.0))}]
set sample [$block findITerm [lindex $::tse_sram_clock_pins 0]]
for {set step 1} {$step <= $steps} {incr step} {
  set at_x [expr {$x + ($end_x - $x) * $step / $steps}]
  set at_y [expr {$y + ($end_y - $y) * $step / $steps}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[$sample getNet] getName] -load_pins $::tse_sram_clock_pins \
    -location [list $at_x $at_y] -buffer_name sram_clock_$step -net_name sram_clock_$step
}

# Each SRAM clock pin gets a diode before global routing (flow/diodes.tcl), a load to the
# Liberty's fanout limit. Where the pins are more than TSE_SRAM_CLOCK_GROUP, they split, in order
# of x, into groups of at most that many, each behind a buffer of its own at its pins' mean.
set group $::env(TSE_SRAM_CLOCK_GROUP)
if {$count > $group} {
  set placed {}
  foreach name $::tse_sram_clock_pins {
    lappend placed [list $name [[[$block findITerm $name] getBBox] xMin]]
  }
  set ordered [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
  set groups [expr {int(ceil(double($count) / $group))}]
  for {set index 0} {$index < $groups} {incr index} {
    set pins [lrange $ordered [expr {$index * $count / $groups}] [expr {($index + 1) * $count / $groups - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach name $pins {
      set box [[$block findITerm $name] getBBox]
      set sum_x [expr {$sum_x + [$box xMin] / $unit}]
      set sum_y [expr {$sum_y + [$box yMin] / $unit}]
    }
    set net [[[$block findITerm [lindex $pins 0]] getNet] getName]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $pins \
      -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
      -buffer_name sram_clock_group_$index -net_name sram_clock_group_$index
  }
  puts "clock tree: $count SRAM clock pins in $groups groups of at most $group"
}
estimate_parasitics -placement

# constraints again, now with the tree
set ::clock_tree_built 1
source $::env(TSE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM lead over the register tree at the slow corner
proc sram_lead {} {
  set registers [tse_register_arrival clk slow]
  set latest 0.0
  foreach name $::tse_sram_clock_pins {
    set latest [expr {max($latest, [tse_clock_arrival [string map {\\ {}} $name] slow])}]
  }
  puts [format "clock tree: registers %.3f ns mean, SRAMs %.3f ns latest, lead %.3f ns" \
    [expr {$registers * 1e9}] [expr {$latest * 1e9}] [expr {($registers - $latest) * 1e9}]]
  return [expr {($registers - $latest) * 1e9}]
}

# Where the branch alone leaves the SRAM clock lead short, delay cells go in front of the register
# tree's root, which no register path sees because every register shares them.
proc delay_register_tree {root count step x y} {
  for {set index 0} {$index < $count} {incr index} {
    set loads {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[string match sram_clock* [$inst getName]] || ![$iterm isInputSignal]} continue
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell $::env(TSE_CLOCK_DELAY_CELL) -net [$root getName] -load_pins $loads \
      -location [list $x $y] -buffer_name "register_clock_delay_${step}_$index"
  }
  estimate_parasitics -placement
}
set target [expr {$::env(TSE_SRAM_LEAD) + $::env(TSE_SRAM_LEAD_MARGIN)}]
set lead [sram_lead]
if {$lead < $target} {
  delay_register_tree $root 1 0 [expr {$x + 5.0}] $y
  set next [sram_lead]
  set count [expr {int(ceil(($target - $next) / ($next - $lead)))}]
  if {$count > 0} {
    delay_register_tree $root $count 1 [expr {$x + 5.0}] $y
    set next [sram_lead]
  }
  if {$next < $target} { error [format "SRAM lead %.3f ns short of %.2f ns" $next $target] }
}
source $::env(TSE_FLOW)/notch.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
sram_lead
report_worst_slack -max
report_worst_slack -min
