# run by scripts/liberty_check.py once for each corner; it sets LIBERTY_* in the environment and
# parses the "liberty" lines

proc fail {message} {
    puts "liberty error\t$message"
    exit 1
}

source [file join [file dirname [info script]] annotation.tcl]

foreach name {LIBERTY_CORNER LIBERTY_LIBS LIBERTY_ODB LIBERTY_SDC LIBERTY_SPEF LIBERTY_FLOW
              LIBERTY_INPUTS LIBERTY_OUTPUTS LIBERTY_CLOCKS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(LIBERTY_CORNER)

# design at the corner
foreach lib $::env(LIBERTY_LIBS) {
    if {![file exists $lib]} { fail "no Liberty file $lib" }
    read_liberty $lib
}
if {![file exists $::env(LIBERTY_ODB)]} { fail "no database $::env(LIBERTY_ODB)" }
read_db $::env(LIBERTY_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "the database holds no block" }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        fail "macro [$inst getName] has no Liberty view ([$master getName])"
    }
}

# The views are timed from the block's own pins, without the constraints' driving cells,
# whose delay the chip's own drivers replace; so is the block here.
set ::clock_tree_built 1
foreach sdc $::env(LIBERTY_SDC) {
    if {![file exists $sdc]} { fail "no SDC $sdc" }
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set file [open [file tail [file rootname $sdc]]_pins.sdc w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $file
    read_sdc [file tail [file rootname $sdc]]_pins.sdc
}
set_propagated_clock [all_clocks]
# as in the views: the block's own insertion delay, no source latency
set_clock_latency -source 0 [all_clocks]

# Sign-off's parasitics: the extracted SPEF with its capacitance scaled for the corner. The
# scaled copies are written beside the SPEF, so it must stand in a folder of the caller's.
set spef $::env(LIBERTY_SPEF)
if {![file exists $spef]} { fail "no SPEF $spef" }
set parasitics [file join $::env(LIBERTY_FLOW) parasitics.tcl]
if {![file exists $parasitics]} { fail "no $parasitics" }
source $parasitics
if {[dict exists $::tse_rc_scale $corner]} {
    if {[catch {tse_corner_spefs $spef} message]} { fail "tse_corner_spefs: $message" }
    set spef [file rootname $spef]_$corner.spef
    set scale [dict get $::tse_rc_scale $corner]
} else {
    set scale 1.0
}
read_spef $spef
check_annotation
puts "liberty parasitics\t$spef\t$scale"

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# setup at an input: data delay from the port, less the capture clock's latency, plus the
# register's own setup, worst over every endpoint of each capture clock
proc input_setup {pass port} {
    set found 0
    foreach rf {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay max -group_path_count 1] {
            if {![$end is_check]} continue
            set points [get_property $end points]
            set start [get_property [lindex $points 0] arrival]
            set arrival [get_property [lindex $points end] arrival]
            set setup [expr {$arrival - $start - [ns [$end target_clk_delay]] + [ns [$end margin]]}]
            set clock [get_name [$end target_clk]]
            if {![dict exists $worst $clock] || $setup > [dict get $worst $clock]} {
                dict set worst $clock $setup
            }
        }
        dict for {clock setup} $worst {
            puts [join [list liberty setup $pass $port $rf $clock [format %.5f $setup]] "\t"]
            incr found
        }
    }
    if {!$found} { fail "no setup check from input $port" }
}

# clock to output: arrival at the port from the launching edge, with the port's own load
proc output_delay {pass port} {
    set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max]}]
    foreach rf {rise fall} {
        set end [lindex [find_timing_paths -${rf}_to [get_ports $port] -path_delay max -group_path_count 1] 0]
        if {$end eq "" || ![$end is_output_delay]} { fail "no clocked path to output $port ($rf)" }
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} { fail "the path to output $port ($rf) is launched by no clock" }
        set edge [lindex [$clock waveform] 0]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        puts [join [list liberty output $pass $port $rf [get_name $clock] [format %.5f [expr {$arrival - $edge}]] \
            [format %.5f [sta::capacitance_sta_ui $load]]] "\t"]
    }
}

# the tree's insertion delay: earliest and latest rising edge at any register or macro clock pin
proc insertion {clock_name} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} { fail "no clock $clock_name" }
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {$min eq "" || $max eq ""} { fail "no arrival at [get_full_name $pin]" }
        lappend early $min
        lappend late $max
    }
    if {![llength $late]} { fail "no register is clocked by $clock_name" }
    puts [join [list liberty insertion nominal $clock_name min [format %.5f [tcl::mathfunc::min {*}$early]]] "\t"]
    puts [join [list liberty insertion nominal $clock_name max [format %.5f [tcl::mathfunc::max {*}$late]]] "\t"]
}

# the constraints' own derates first, for the margin the chip does not see
foreach port $::env(LIBERTY_INPUTS) { input_setup ocv $port }
foreach port $::env(LIBERTY_OUTPUTS) { output_delay ocv $port }

# then without derates, as write_timing_model sets them aside
foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay -cell_check} {
        set_timing_derate $side $kind 1.0
    }
}
foreach port $::env(LIBERTY_INPUTS) { input_setup nominal $port }
foreach port $::env(LIBERTY_OUTPUTS) { output_delay nominal $port }
foreach clock_name $::env(LIBERTY_CLOCKS) { insertion $clock_name }
puts "liberty done"
