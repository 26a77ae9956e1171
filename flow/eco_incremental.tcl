source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TSE_ECO_INPUT).odb $::env(TSE_ECO_INPUT).sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(TSE_FLOW)/parasitics.tcl

# worst slack by corner, and slew, capacitance and fanout misses counted from the report
proc eco_report {stage} {
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set file $::env(REPORTS_DIR)/5_route_eco_${stage}_${scene}.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene > $file
    set counts {slew 0 capacitance 0 fanout 0}
    set section ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      regexp {^max (slew|capacitance|fanout)$} $line -> section
      if {$section ne "" && [string match *(VIOLATED)* $line]} { dict incr counts $section }
    }
    close $channel
    puts [format "eco %s %s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d pins over" \
      $stage $scene $setup $hold {*}[dict values $counts]]
  }
}

# every instance's master and place
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# each signal net's pins, with the master and place of their instances
proc net_pins {states} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend list [list $name [[$iterm getMTerm] getName] [dict get $states $name]]
    }
    foreach bterm [$net getBTerms] { lappend list [$bterm getName] }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [list [$wire getLength] [$wire count]]
}

# Extraction rewrites every wire of the session in its own order, which the router then
# misreads (DRT-1010 "Unsupported non-orthogonal wire", and 449k shorts and Min_Area misses
# on untouched wires), so the routed block is extracted in a session of its own, before
# repair and again once written. Nets that repair changes get placement estimates, every
# other net the extracted parasitics.
proc extract_apart {stage spef} {
  exec env TSE_EXTRACT_INPUT=$stage TSE_EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(TSE_FLOW)/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) { read_spef -corner $corner [file rootname $spef]_$corner.spef }
}

# the SRAMs' own metal in the antenna model (flow/sram_antenna.tcl), for a route that global
# routing laid without it
source $::env(TSE_FLOW)/sram_antenna.tcl

# repair_antennas names its diodes ANTENNA_<n>, counting on from the first free n without
# skipping a name that is taken, and stops (signal 11 in RepairAntennas::setDiodeLoc) at the
# first taken one. The diodes that the stock stages placed therefore take names of their own
# before the edit is counted, so that the removal below leaves no gap among ANTENNA_ names.
set renamed 0
foreach inst [$block getInsts] {
  if {![regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} continue
  if {![$inst rename "tse_route_diode_$number"]} { error "eco diodes: [$inst getName] not renamed" }
  incr renamed
}
puts "eco diodes: $renamed diodes of the stock stages renamed tse_route_diode_*"

set states_before [instance_states]
set pins_before [net_pins $states_before]

# Nets over the Liberty's fanout limit lose their antenna diodes. Repair counts no diode as a
# load, so a split net kept its old diodes beyond the limit. (Sign-off counts a diode as
# capacitance and not as fanout.) The antenna
# rounds after routing give the new wires what they need. The diodes go before any
# parasitics are set: after read_spef, repair_design stopped with EST-0104.
set diodes {}
set file $::env(REPORTS_DIR)/5_route_eco_fanout.rpt
report_check_types -max_fanout -violators > $file
set channel [open $file]
set section ""
foreach line [split [read $channel] \n] {
  regexp {^max (slew|capacitance|fanout)$} $line -> section
  if {$section ne "fanout" || ![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> name pin]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "no instance $name in the fanout report" }
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} { lappend diodes [$iterm getInst] }
  }
}
close $channel
set diodes [lsort -unique $diodes]
foreach inst $diodes { odb::dbInst_destroy $inst }
puts "eco diodes: [llength $diodes] removed from nets over the fanout limit"

estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/5_route_eco_input.spef
extract_apart $::env(TSE_ECO_INPUT) $spef
# The constraints go in again with the parasitics read, so that the port budgets take the
# clock arrivals that sign-off takes, and the parasitics once more after the constraints' loads.
set ::clock_tree_built 1
source $::env(TSE_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner [file rootname $spef]_$corner.spef }
eco_report input

# repair
# TSE_ECO_REPAIR: "incremental" (the default) repairs with the global router's incremental mode
# open, so that the repair times changed nets on their new global routes. "before_route" repairs
# on placement estimates for the changed nets and opens the incremental mode only afterwards:
# on a detailed route left with violations the incremental mode stopped in the repair with
# GRT-0703 (no segment reaches a pin of a changed net). "none" leaves the netlist as routed.
set eco_repair [expr {[info exists ::env(TSE_ECO_REPAIR)] ? $::env(TSE_ECO_REPAIR) : "incremental"}]
if {$eco_repair ni {incremental before_route none}} { error "TSE_ECO_REPAIR $eco_repair is unknown" }
puts "eco repair: $eco_repair"
remove_fillers
if {$eco_repair eq "incremental"} { log_cmd global_route -start_incremental }
set_dont_use $::env(DONT_USE_CELLS)
if {$eco_repair ne "none"} {
  log_cmd repair_design -slew_margin $::env(TSE_ECO_SLEW_MARGIN) -cap_margin $::env(TSE_ECO_CAP_MARGIN)
  log_cmd repair_timing -setup -setup_margin $::env(TSE_ECO_SETUP_MARGIN) -repair_tns 100 {*}[expr {[info exists ::env(TSE_ECO_REPAIR_ARGS)] ? $::env(TSE_ECO_REPAIR_ARGS) : {}}]
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  source $::env(TSE_FLOW)/ports.tcl
  tse_buffer_ports $::env(TSE_PORT_BUFFER)
}
source $::env(TSE_FLOW)/notch.tcl
# diodes for SRAM pins and gates that the repair left without one, legalized below as new cells
set ::tse_diodes_legalize 0
set ::tse_diodes_after_tree 1
source $::env(TSE_FLOW)/diodes.tcl

# Only new and resized cells are legalized: the others are locked meanwhile, so that their
# nets keep their wires. New cells keep a site free on each side for pin access beside
# routed neighbours.
set states_repaired [instance_states]

set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $states_before $name]} {
    lappend padded [sta::find_instance $name]
    continue
  }
  if {[lindex [dict get $states_before $name] 0] ne [lindex [dict get $states_repaired $name] 0]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -instances $padded -left 1 -right 1
log_cmd detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco placement: [llength $locked] cells locked, [llength $padded] new cells padded"

# counts of the edit
set states_after [instance_states]
set added 0
set resized 0
set moved 0
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    incr added
  } elseif {[lindex [dict get $states_before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $states_before $name] ne $state} {
    incr moved
  }
}
set removed [expr {[dict size $states_before] + $added - [dict size $states_after]}]

# wires of every net whose pins changed, moved or changed size
set pins_after [net_pins $states_after]
set rerouted 0
set kept {}
dict for {name pins} $pins_after {
  set net [$block findNet $name]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    dict set kept $name [wire_shapes $net]
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set ruled 0
set ruled_rerouted 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  incr ruled
  if {![dict exists $kept [$net getName]]} { incr ruled_rerouted }
}
puts "eco nets: $ruled with a non-default rule, $ruled_rerouted of them rerouted"
if {$eco_repair ne "incremental"} {
  # the incremental mode opens on the repaired netlist; each net whose wires were removed is
  # marked changed by taking one of its pins off and on again
  log_cmd global_route -start_incremental
  set marked 0
  dict for {name pins} $pins_after {
    if {[dict exists $kept $name]} continue
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
    incr marked
  }
  puts "eco nets: $marked marked for the incremental global route"
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Read back from the database, the tree's pin-access vias break its non-default rule's
# doubled spacing against neighbouring pins and rails (955 Metal1 spacing violations on
# untouched clock nets), though the stock route left them clean. The rules are therefore
# lifted from nets that keep their wires until routing ends.
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || ![dict exists $kept [$net getName]]} continue
  lappend lifted $net $rule
  $net setNonDefaultRule NULL
}

# detailed routing with the stock stage's arguments
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# a block may bound the ECO's router apart from the stock stage's (TSE_ECO_ROUTE_END_ITERATION)
append_env_var route_args [expr {[info exists ::env(TSE_ECO_ROUTE_END_ITERATION)] ?
  "TSE_ECO_ROUTE_END_ITERATION" : "DETAILED_ROUTE_END_ITERATION"}] -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt $route_args -verbose 1]
log_cmd detailed_route {*}$route_args

# The routed database before antenna repair, and the nets whose rules are lifted, so that a
# stop in the antenna rounds can be taken up from here.
orfs_write_db $::env(RESULTS_DIR)/5_route_eco_routed.odb
set channel [open $::env(RESULTS_DIR)/5_route_eco_lifted.txt w]
foreach {net rule} $lifted { puts $channel "[$net getName] [$rule getName]" }
close $channel

# Antennas: jumpers (a hop to a higher layer) while they help, then rounds that may also place
# diodes; the last round may always place them. A jumper adds no load, where a diode on a net
# with 8 loads goes over the Liberty's fanout limit in the router's count (sign-off counts a
# diode as capacitance). A jumper round that leaves as many nets over as it found ends the
# jumper rounds.
set rounds $::env(TSE_ECO_ANTENNA_ROUNDS)
set iteration 0
# TSE_ECO_ANTENNA_JUMPERS = 1 keeps every round to jumpers.
set jumpers_only [expr {[info exists ::env(TSE_ECO_ANTENNA_JUMPERS)] && $::env(TSE_ECO_ANTENNA_JUMPERS)}]
set jumpers 1
set over [check_antennas]
while {$over && $iteration < $rounds} {
  if {$jumpers_only || ($jumpers && $iteration < $rounds - 1)} {
    puts "eco antenna round $iteration: jumpers only, $over nets over"
    repair_antennas -jumper_only
    set jumper_round 1
  } else {
    puts "eco antenna round $iteration: jumpers and diodes, $over nets over"
    repair_antennas
    set jumper_round 0
  }
  detailed_route {*}$route_args
  incr iteration
  set left [check_antennas]
  if {$jumper_round && $left >= $over} { set jumpers 0 }
  set over $left
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas.log]
if {![design_is_routed]} { error "ECO leaves unrouted nets" }
foreach {net rule} $lifted { $net setNonDefaultRule $rule }
set channel [open $::env(REPORTS_DIR)/5_route_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

# nets that the router rerouted beyond the edit
set disturbed 0
dict for {name shapes} $kept {
  if {[wire_shapes [$block findNet $name]] ne $shapes} { incr disturbed }
}

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route_eco_incremental.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route_eco_incremental.sdc

# parasitics of the rerouted block, from the database as written
extract_apart 5_route_eco_incremental $::env(RESULTS_DIR)/5_route_eco_incremental.spef
eco_report output
puts "eco cells: $added added, $resized resized, $moved moved, $removed removed ([llength $diodes] diodes)"
puts "eco nets: $rerouted rerouted for the edit, $disturbed more by the router, [expr {[dict size $kept] - $disturbed}] unchanged"
puts "eco router: $violations violations, $iteration antenna rounds, $antennas antenna violations left"
