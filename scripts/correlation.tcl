# slack of each of sign-off's setup paths (endpoint and startpoint) in the flow's own timing
foreach name {CORR_LIBS CORR_ODB CORR_SDC CORR_SPEF CORR_PAIRS CORR_OUT} {
  if {![info exists ::env($name)]} { puts "error: $name not set"; exit 1 }
}
foreach lib $::env(CORR_LIBS) { read_liberty $lib }
read_db $::env(CORR_ODB)

# parasitics, constraints and parasitics again, as sign-off reads them
read_spef $::env(CORR_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CORR_SDC) { source $sdc }
read_spef $::env(CORR_SPEF)

proc object {name} {
  set slash [string last / $name]
  if {$slash < 0} { return [get_ports $name] }
  return [get_cells [string range $name 0 [expr {$slash - 1}]]]
}

set in [open $::env(CORR_PAIRS)]
set out [open $::env(CORR_OUT) w]
set count 0
while {[gets $in line] >= 0} {
  lassign [split $line \t] end start
  set path [lindex [find_timing_paths -path_delay max -from [object $start] -to [get_pins -quiet $end]] 0]
  if {$path eq ""} { set path [lindex [find_timing_paths -path_delay max -from [object $start] -to [get_ports -quiet $end]] 0] }
  if {$path eq ""} {
    puts $out [join [list $end $start - - none] \t]
    continue
  }
  if {[catch {get_name [get_property $path startpoint_clock]} launch]} { set launch - }
  if {[catch {get_name [get_property $path endpoint_clock]} capture]} { set capture - }
  puts $out [join [list $end $start $launch $capture [format %.6f [get_property $path slack]]] \t]
  incr count
}
close $out
puts "correlation done $count"
