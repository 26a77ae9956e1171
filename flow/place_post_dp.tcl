# buffers that repair and legalization added get their supplies
global_connect

# setup repair before the tree, where the flow config asks for it
# repair_timing can string rebuffer cells into long chains on a path that it then fails on;
# chains of three or more go again, and repair_design mends the slew they leave
proc tse_rebuffer_chains {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [lindex [tse_chain_links $inst] 0]
    if {$input ne "" && [string match rebuffer* [$input getName]]} continue
    set chain [list $inst]
    set next [lindex [tse_chain_links $inst] 1]
    while {$next ne "" && [string match rebuffer* [$next getName]]} {
      lappend chain $next
      set next [lindex [tse_chain_links $next] 1]
    }
    if {[llength $chain] >= 3} { lappend found {*}[lmap cell $chain { $cell getName }] }
  }
  return $found
}

# the driver of a buffer's input, and its one load if it has only one
proc tse_chain_links {inst} {
  set driver ""
  set load ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
    } elseif {[$iterm isOutputSignal]} {
      set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? [$other getInst] : [continue]} }]
      if {[llength $loads] == 1} { set load [lindex $loads 0] }
    }
  }
  return [list $driver $load]
}

if {[info exists ::env(TSE_PLACE_REPAIR_MARGIN)]} {
  # the stock detailed placement step sources the platform's nominal RC after loading the
  # design, which left this repair 0.43 ns more optimistic than the report of the same
  # database (tse3, place3-m: -0.138 against -0.564 ns): repair on sign-off's scale
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(TSE_PLACE_REPAIR_MARGIN)
  set chained [tse_rebuffer_chains]
  puts "placement repair: [llength $chained] rebuffer cells in chains of three or more removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
}

# antenna diodes at the SRAMs, once placement and its repair are done
source $::env(TSE_FLOW)/diodes.tcl
