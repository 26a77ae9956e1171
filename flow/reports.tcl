# timing by path class, area and utilization over the L, clock lead; make reports STAGE=...
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TSE_FLOW)/clock.tcl
set stage $::env(TSE_STAGE)
load_design $stage.odb $stage.sdc
# a global route that ended with overflow leaves no guides, so placement parasitics stand in
set guides $::env(RESULTS_DIR)/route.guide
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  source $::env(TSE_FLOW)/parasitics.tcl
  tse_corner_spefs $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner [file rootname $spef]_$corner.spef }
  puts "parasitics from extraction, on sign-off's scale for each corner"
} elseif {[string match 5_* $stage] && [file exists $guides] && [file mtime $guides] >= [file mtime $::env(RESULTS_DIR)/$stage.odb]} {
  read_guides $guides
  estimate_parasitics -global_routing
  puts "parasitics from global route guides"
} else {
  estimate_parasitics -placement
  puts "parasitics from placement"
}
set built [expr {![string match 3_* $stage]}]

# functional mode: the flow's constraints leave scan_en free, the mode file holds it
set ::clock_tree_built $built
source $::env(TSE_SDC)
if {$built} { set_propagated_clock [all_clocks] }

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(REPORTS_DIR)/tse_$stage.txt w]
proc say {text} { puts $text; puts $::out $text }

# area and utilization over the L, and by quarter of the bounding box
set die [$block getDieArea]
set width [expr {[$die dx] / $unit}]
set height [expr {[$die dy] / $unit}]
set quarters {NW NE SW}
foreach quarter $quarters { set used($quarter) 0.0 }
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  lassign [$inst getLocation] x y
  set quarter [expr {$y >= [$die dy] / 2 ? ($x < [$die dx] / 2 ? "NW" : "NE") : "SW"}]
  set used($quarter) [expr {$used($quarter) + $area}]
}
set quarter_area [expr {$width * $height / 4}]
say [format "outline            %.2f x %.2f um, L %.0f um2" $width $height [expr {3 * $quarter_area}]]
say [format "cells              %d, %.0f um2; macros %.0f um2" $cells $cell_area $macro_area]
say [format "utilization over L %.1f%%" [expr {100 * ($cell_area + $macro_area) / (3 * $quarter_area)}]]
foreach quarter $quarters {
  say [format "utilization %s      %.1f%%" $quarter [expr {100 * $used($quarter) / $quarter_area}]]
}

# path classes, func mode: setup at the slow corner, hold at the fast
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { lappend flops $cell }
}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set clk_flops [all_registers -clock [get_clocks clk] -edge_triggered -cells]
set pclk_flops [all_registers -clock [get_clocks pclk] -edge_triggered -cells]
set loops {}
foreach pattern $::env(TSE_LOOP_PATTERNS) {
  set loops [concat $loops [get_cells -quiet $pattern]]
}
set classes [list \
  "clk reg to reg"   [list -from $clk_flops -to $clk_flops] \
  "accumulators"     [list -from $loops -to $loops] \
  "SRAM read"        [list -from $srams] \
  "SRAM inputs"      [list -to $srams] \
  "inputs"           [list -from [all_inputs]] \
  "outputs"          [list -to [all_outputs]] \
  "pclk reg to reg"  [list -from $pclk_flops -to $pclk_flops] \
  "crossings"        [list -from $clk_flops -to $pclk_flops] \
  "crossings back"   [list -from $pclk_flops -to $clk_flops] \
]
say ""
say [format "%-18s %9s %10s %6s %9s  %s" class "WNS ns" "TNS ns" fails "hold ns" "worst setup path"]
set worst_file [open $::env(REPORTS_DIR)/tse_${stage}_paths.txt w]
foreach {name selection} $classes {
  if {[llength [lindex $selection 1]] == 0} { say [format "%-18s %9s" $name "none"]; continue }
  set paths [find_timing_paths {*}$selection -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set wns ""
  set tns 0.0
  set fails 0
  set route ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$wns eq ""} {
      set wns $slack
      set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    if {$slack < 0} { set tns [expr {$tns + $slack}]; incr fails }
  }
  # path ends from one search are gone after the next, so the hold search comes last
  set hold [find_timing_paths {*}$selection -path_delay min -scenes fast -group_path_count 1]
  set hold_slack [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "-"}]
  if {$wns eq ""} { say [format "%-18s %9s %10s %6s %9s" $name "-" "-" "-" $hold_slack]; continue }
  say [format "%-18s %9.3f %10.2f %6d %9s  %s" $name $wns $tns $fails $hold_slack $route]
  puts $worst_file "==== $name"
  close $worst_file
  report_checks {*}$selection -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
    >> $::env(REPORTS_DIR)/tse_${stage}_paths.txt
  set worst_file [open $::env(REPORTS_DIR)/tse_${stage}_paths.txt a]
}
close $worst_file
say ""
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0] slack]
say [format "total  setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $setup $hold]

# SRAM clock lead over the registers at the slow corner
if {$built} {
  set registers [tse_register_arrival clk slow]
  set latest 0.0
  foreach pin [get_pins -of $srams -filter "name == A_CLK"] {
    set latest [expr {max($latest, [tse_clock_arrival [get_full_name $pin] slow])}]
  }
  say [format "clock  registers %.3f ns mean at slow, SRAMs %.3f ns latest, lead %.3f ns" \
    [expr {$registers * 1e9}] [expr {$latest * 1e9}] [expr {($registers - $latest) * 1e9}]]
}
close $out
write_def $::env(REPORTS_DIR)/tse_$stage.def
