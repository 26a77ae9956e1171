# run by scripts/sdc_check.py in sta (hand-off SDC on the netlist) or in openroad (the
# constraints on the routed database); it prints the "sdc" lines

proc fail {message} {
    puts "sdc error\t$message"
    exit 1
}

foreach name {SDC_CHECK_LIBS SDC_CHECK_SPEF SDC_CHECK_SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [concat $::env(SDC_CHECK_LIBS) $::env(SDC_CHECK_SPEF) $::env(SDC_CHECK_SDC)] {
    if {![file exists $path]} { fail "no file $path" }
}
foreach lib $::env(SDC_CHECK_LIBS) {
    if {[catch { read_liberty $lib } message]} { fail "read_liberty $lib: $message" }
}

if {[info exists ::env(SDC_CHECK_ODB)]} {
    # routed database: parasitics, constraints and parasitics again, as sign-off reads them
    if {![file exists $::env(SDC_CHECK_ODB)]} { fail "no database $::env(SDC_CHECK_ODB)" }
    read_db $::env(SDC_CHECK_ODB)
    read_spef $::env(SDC_CHECK_SPEF)
    set ::clock_tree_built 1
    if {[catch { source $::env(SDC_CHECK_SDC) } message]} { fail "source $::env(SDC_CHECK_SDC): $message" }
    read_spef $::env(SDC_CHECK_SPEF)
} else {
    # hand-off netlist: a plain session as the chip team runs it
    if {![file exists $::env(SDC_CHECK_NETLIST)]} { fail "no netlist $::env(SDC_CHECK_NETLIST)" }
    if {[catch { read_verilog $::env(SDC_CHECK_NETLIST) } message]} { fail "read_verilog: $message" }
    if {[catch { link_design $::env(SDC_CHECK_TOP) } message] || ![llength [get_ports -quiet *]]} {
        fail "link_design $::env(SDC_CHECK_TOP) failed"
    }
    read_spef $::env(SDC_CHECK_SPEF)
    if {[catch { read_sdc $::env(SDC_CHECK_SDC) } message]} { fail "read_sdc $::env(SDC_CHECK_SDC): $message" }
}
puts "sdc read"

# the checks that sign-off times as well
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst slack of each check role over every endpoint
set worst {}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set role [$end check_role]
        set slack [$end slack]
        if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
            dict set worst $role [list $slack [get_full_name [$end pin]]]
        }
    }
}
if {![dict size $worst]} { fail "no timing path" }
dict for {role found} $worst {
    lassign $found slack pin
    puts [join [list "sdc class" $role [format %.6f [sta::time_sta_ui $slack]] $pin] \t]
}
puts "sdc done"
