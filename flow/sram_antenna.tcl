# The SRAMs' own metal in the router's antenna model, before global routing.
#
# check_antennas and repair_antennas judge an SRAM input by the gate area of its LEF and the
# metal that the router lays, and leave out the metal inside the SRAM that its LEF gives as
# ANTENNAPARTIALMETALAREA (up to 41% of the rule on an address pin). The strict check on the
# GDS counts both. Here each SRAM input's gate area in the database is lowered to
#
#   gate - own / limit
#
# (own: the pin's partial metal area, limit: the cumulative ratio of the technology LEF), so
# that the router's ratio over the reduced gate reaches the limit where the routed and the
# SRAM's own metal together reach it over the real gate. The database carries the reduced
# areas into detailed routing and the ECO; the GDS is unchanged. A pin whose own metal alone
# would take the reduced area under a tenth of its gate keeps a tenth, and is listed.
set limit $::env(TSE_SRAM_ANTENNA_LIMIT)
set lowered 0
set floored {}
foreach lef $::env(ADDITIONAL_LEFS) {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {MACRO\s+(\S+)} $text -> name]} { error "sram_antenna: no MACRO in $lef" }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "sram_antenna: $name of $lef is not in the database" }
  # the gate and partial metal areas of each input pin, from the LEF text (odb's Tcl interface
  # has no getter for either)
  set tech [[ord::get_db] getTech]
  set pins 0
  set pin ""
  set input 0
  set own 0.0
  set gates {}
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set input 0
      set own 0.0
      set gates {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*DIRECTION\s+INPUT} $line]} {
      set input 1
    } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.]+)\s+LAYER} $line -> area]} {
      set own [expr {$own + $area}]
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)\s+LAYER\s+(\S+)} $line -> gate layer_name]} {
      lappend gates $gate $layer_name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
      if {$input} {
        if {![llength $gates]} { error "sram_antenna: $name/$pin has no gate area in $lef" }
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} { error "sram_antenna: $name has no pin $pin" }
        set model [$mterm createDefaultAntennaModel]
        foreach {gate layer_name} $gates {
          set layer [$tech findLayer $layer_name]
          if {$layer eq "NULL"} { error "sram_antenna: no layer $layer_name for $name/$pin" }
          set reduced [expr {$gate - $own / $limit}]
          if {$reduced < 0.1 * $gate} {
            set reduced [expr {0.1 * $gate}]
            lappend floored "$name/$pin"
          }
          $model addGateAreaEntry $reduced $layer
        }
        incr pins
        incr lowered
      }
      set pin ""
    }
  }
  if {!$pins} { error "sram_antenna: no input pin read from $lef" }
}
puts "sram antenna: gate areas of $lowered SRAM input pins lowered for their own metal, [llength [lsort -unique $floored]] held at a tenth"
foreach name [lsort -unique $floored] { puts "sram antenna: own metal over the limit alone: $name" }
