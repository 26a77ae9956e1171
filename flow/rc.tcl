# Estimates for each corner on sign-off's scale: its extraction takes 1.12 times the nominal
# capacitance at the slow corner and 0.88 times at the fast one, and 20 ohm a via cut
# where the platform's estimate has 2. The nominal values are the platform's own.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TSE_FLOW)/parasitics.tcl

set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $file] \n]
close $file
foreach corner $::env(CORNERS) {
  set scale [expr {[dict exists $::tse_rc_scale $corner] ? [dict get $::tse_rc_scale $corner] : 1.0}]
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
      set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
    }
  }
  dict for {layer ohms} $::tse_cut_ohms {
    if {$layer ne "Cont"} { set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}] }
  }
}
