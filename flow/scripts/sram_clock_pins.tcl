set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each pin gets a buffer of its own beside it, so that its pin and wire stay
# off the registers' leaf nets. The buffer is fed from the net ahead of the
# nearest leaf buffer among the registers that shared the pin's clock net
# before the tree, which keeps the SRAM on its own clock and gate.
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name flop_names
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach flop_name $flop_names {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} {
      continue
    }
    set leaf_net [[$flop findITerm CLK] getNet]
    set tap $leaf_net
    set driver_x [lindex [[$flop findITerm CLK] getAvgXY] 1]
    set driver_y [lindex [[$flop findITerm CLK] getAvgXY] 2]
    foreach other [$leaf_net getITerms] {
      if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
        set tap [[[$other getInst] findITerm A] getNet]
        lassign [[$other getInst] getLocation] driver_x driver_y
      }
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "No register shares the clock of $inst_name/$pin_name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HAZEBROUCK_SRAM_CLOCK_BUFFER)] "${inst_name}_${pin_name}_buffer"]
  set clock_net [odb::dbNet_create $block "${inst_name}_${pin_name}"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# A level that hangs its pins ahead of its own balance sources this twice
set ::detached_clock_pins {}
