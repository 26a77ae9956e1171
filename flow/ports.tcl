# A buffer beside every signal port whose net reaches logic directly. The flow buffers the
# ports before scan is stitched, so the scan ports would otherwise meet the chains' flops.
proc tse_buffer_ports {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set logic 0
    foreach iterm $iterms {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf_|dlygate|antenna)} $cell]} { set logic 1 }
    }
    if {!$logic} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      # The port moves to the buffer's output, and the logic keeps its net, so that the
      # constraints that name the net still find the path (a scan chain's last flop drives its
      # scan_out port on its functional net). A net that bears the port's own name is renamed,
      # or the netlist would read the port at the buffer's input ("assign irq = irq").
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
      if {[$net getName] eq [$bterm getName]} {
        set core_name port_core_$name
        if {[$block findNet $core_name] ne "NULL"} { error "port buffers: $core_name exists already" }
        $net rename $core_name
      }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "port buffers: $count inserted"
}
