set block [ord::get_db_block]

# NET NAMES
# A net that shares its name with an instance cannot be written as Verilog,
# because the wire and the cell collide in one name space
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# A bus index inside a flat name (scan_in[2]_buffer) is not matched between
# the SPEF and the netlist, which leaves the net without parasitics
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\](_[A-Za-z0-9_]+)$} $name -> stem index suffix]} {
    $object rename "${stem}_${index}${suffix}"
    incr renamed
  }
}
puts "Names with an inner bus index renamed: $renamed"

# A net left with a port's name after the port moved to a buffer's output
# (scan_out[2] behind its port buffer) is read back as that port's bit once
# the netlist's buses are split, which makes a loop through the port
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    regsub -all {[][]} $name {_} stem
    $net rename "${stem}net"
    incr renamed
  }
}
puts "Nets renamed apart from ports: $renamed"
