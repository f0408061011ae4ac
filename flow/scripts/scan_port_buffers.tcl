set block [ord::get_db_block]

# SCAN PORT BUFFERS
# The RTL reads no scan input and ties every scan output, so the placement
# stage buffers none of them, and the chains stitched later meet the ports
# directly. Each such port gets a buffer of its own at its pin.
set buffer_master [[ord::get_db] findMaster $::env(HAZEBROUCK_SCAN_PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in\[*\]} $name] && ![string match {scan_out\[*\]} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend logic $iterm
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength $logic] == 0} {
    continue
  }

  # Brackets in a new name would be escaped differently by the SPEF and
  # netlist writers, so the index goes in plain
  regsub -all {[][]} $name {_} stem
  set buffer [odb::dbInst_create $block $buffer_master "${stem}buffer"]
  set port_net [odb::dbNet_create $block "${stem}port"]
  if {[$bterm getIoType] eq "INPUT"} {
    # Loads move behind the buffer, the port keeps its net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $port_net
    }
  } else {
    # The chain's net gives up the port's name with the port
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    if {[$net getName] eq $name} {
      $net rename "${stem}chain"
    }
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "Scan ports buffered: $added"
