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
