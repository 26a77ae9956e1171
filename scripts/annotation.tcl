# sourced by the report scripts after their own fail proc

# a driver without parasitics fails only where its net has a load; unused macro outputs and
# the tree's dummy loads have none
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[get_ports -quiet $name] ne ""} {
            # an input port's net carries the port's name
            set net [get_nets -quiet $name]
        } else {
            fail "cannot find unannotated driver $name"
        }
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] loaded nets have no parasitics, e.g. [lrange $missing 0 4]"
    }
}
