# run by scripts/loop_report.py, which sets LOOP_* in the environment and parses the "loop" lines

proc fail {message} {
    puts "loop error\t$message"
    exit 1
}

source [file join [file dirname [info script]] annotation.tcl]

proc env_list {name} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    return $::env($name)
}

# slow corner
foreach lib [env_list LOOP_LIBS] {
    if {![file exists $lib]} { fail "no Liberty file $lib" }
    read_liberty $lib
}
set odb [env_list LOOP_ODB]
if {![file exists $odb]} { fail "no database $odb" }
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$odb holds no block" }

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        fail "macro [$inst getName] has no Liberty view ([$master getName])"
    }
}

# constraints and parasitics; the SPEF goes last, because a load set after it is timed
# wrongly until the SPEF is read again
set ::clock_tree_built 1
foreach sdc [env_list LOOP_SDC] {
    if {![file exists $sdc]} { fail "no SDC $sdc" }
    read_sdc $sdc
}
# propagated clocks mean nothing on a database without a tree: every register would hang on
# the bare port net
if {[llength [get_cells -quiet clkbuf_*]] == 0} { fail "the database has no clock tree" }
set_propagated_clock [all_clocks]
set spef [env_list LOOP_SPEF]
if {$spef eq "estimate"} {
    # placement estimate, for a database that is not routed yet
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "loop parasitics\testimated from placement"
} else {
    if {![file exists $spef]} { fail "no SPEF $spef" }
    read_spef $spef
    check_annotation
}

# accumulator registers, found by name
set names [env_list LOOP_NAMES]
set tone_pattern [env_list LOOP_TONE_PATTERN]
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![regexp {^(.*)[./]([^./]+?)(\[[0-9]+\])?(\$[^./]*)?$} $name -> scope register]} continue
    dict for {role register_name} $names {
        if {$register in [split $register_name |]} {
            dict update registers $scope roles {
                dict lappend roles $role $cell
            }
        }
    }
}
puts "loop registers\t[dict size $registers] scopes"
dict for {scope roles} $registers {
    dict for {role cells} $roles {
        puts [join [list "loop role" $scope $role [llength [lsort -unique $cells]]] "\t"]
    }
}

# merged cascade registers
# A short term takes the flops of its tone whose D is fed by the term's sources and whose Q
# returns to the term's adder (or to its own D), because synthesis merges a cascade flop with an
# equal register elsewhere and keeps the other name, as with tse3's amplitude x and fraction_q2.
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    dict set flops [get_full_name $cell] $cell
}
set named [dict create]
dict for {scope roles} $registers {
    dict for {role cells} $roles {
        foreach cell $cells { dict set named [get_full_name $cell] 1 }
    }
}
set feeders {
    x  {x d1}
    d1 {d1 d2}
    d2 {d2 d3}
}
dict for {scope roles} $registers {
    if {![regexp -- $tone_pattern $scope -> tone]} continue
    set width 0
    foreach role {x d1 d2 d3} {
        if {[dict exists $roles $role]} {
            set width [expr {max($width, [llength [lsort -unique [dict get $roles $role]]])}]
        }
    }
    dict for {role sources} $feeders {
        if {![dict exists $roles $role]} continue
        set own [lsort -unique [dict get $roles $role]]
        if {[llength $own] >= $width} continue

        set bits {}
        foreach cell $own {
            if {[regexp {\[([0-9]+)\](\$[^./]*)?$} [get_full_name $cell] -> bit]} { lappend bits $bit }
        }
        set missing {}
        for {set bit 0} {$bit < $width} {incr bit} {
            if {$bit ni $bits} { lappend missing $bit }
        }
        puts [join [list "loop short" $scope $role $missing] "\t"]

        # registers of the same tone fed by the term's sources
        set from {}
        foreach source $sources {
            if {[dict exists $roles $source]} { lappend from {*}[dict get $roles $source] }
        }
        set candidates {}
        foreach pin [get_fanout -from [get_pins -of_objects $from -filter "direction == output"] -endpoints_only -flat] {
            if {![regexp {^(.*)/D$} [get_full_name $pin] -> name]} continue
            if {![dict exists $flops $name] || [dict exists $named $name] || $name in $candidates} continue
            if {![regexp -- $tone_pattern $name -> twin_tone] || $twin_tone ne $tone} continue
            lappend candidates $name
        }

        # whose Q reaches the term's adder
        set reach [dict create]
        foreach pin [get_fanin -to [get_pins -of_objects $own -filter "name == D"] -startpoints_only -flat] {
            regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name
            dict set reach $name 1
        }
        foreach name $candidates {
            set cell [dict get $flops $name]
            if {![dict exists $reach $name]} {
                set back [lmap pin [get_fanin -to [get_pins -of_objects $cell -filter "name == D"] -startpoints_only -flat] {
                    regsub {/[^/]+$} [get_full_name $pin] {}
                }]
                if {$name ni $back} continue
            }
            dict update registers $scope found {
                dict lappend found $role $cell
            }
            dict set named $name 1
            puts [join [list "loop merged" $scope $role [string map {\\ {}} $name]] "\t"]
        }
    }
}

# one loop for each term: the destination register and the registers that feed its adder
set terms {
    x   {x d1}
    d1  {d1 d2}
    d2  {d2 d3}
    acc {acc}
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [join [list "loop die" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] "\t"]
dict for {scope roles} $registers {
    if {![regexp -- $tone_pattern $scope -> tone]} {
        puts "loop stray\t$scope\t[lsort -unique [dict keys $roles]]"
        continue
    }
    dict for {term sources} $terms {
        if {![dict exists $roles $term]} continue
        set from {}
        foreach role $sources {
            if {![dict exists $roles $role]} { fail "$scope has $term but no $role register" }
            lappend from {*}[dict get $roles $role]
        }
        set to [get_pins -of_objects [dict get $roles $term] -filter "name == D"]
        if {[llength $to] == 0} { fail "$scope $term registers have no D pin" }
        set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} { fail "$scope $term has no timed path" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} { fail "$scope $term is unconstrained" }

        # cells between the launching and the capturing register
        set start [[get_property $path startpoint] instance]
        set end [[get_property $path endpoint] instance]
        set cells {}
        foreach point [get_property $path points] {
            set instance [[get_property $point pin] instance]
            if {$instance ne $start && $instance ne $end && $instance ni $cells} {
                lappend cells $instance
            }
        }
        set buffers 0
        foreach instance $cells {
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $instance ref_name]]} { incr buffers }
        }

        # spread of the loop's registers, from their centres
        set centres {}
        foreach cell [lsort -unique $from] {
            set box [[sta::sta_to_db_inst $cell] getBBox]
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            puts [join [list "loop flop" $scope $term [get_full_name $cell] {*}[lmap value [lindex $centres end] {format %.1f $value}]] "\t"]
        }
        set xs [lmap centre $centres {lindex $centre 0}]
        set ys [lmap centre $centres {lindex $centre 1}]
        set far 0.0
        foreach a $centres {
            foreach b $centres {
                set far [expr {max($far, hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]
            }
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        puts [join [list loop $tone $scope $term [format %.3f $slack] [llength $cells] $buffers \
            [format %.1f $width] [format %.1f $height] [format %.1f $far] [llength [lsort -unique $from]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
    }
}
puts "loop done"
