if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(HAZEBROUCK_ODB)
}
set block [ord::get_db_block]
set pitch 50.0
if {[info exists ::env(HAZEBROUCK_BUMP_PITCH)]} {
  set pitch $::env(HAZEBROUCK_BUMP_PITCH)
}
set pad 16.0

# M9 STRAPS
# Each supply net's M9 straps as {x_min x_max y_min y_max} in microns
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  if {![llength $straps($net_name)]} {
    utl::error FLW 960 "$net_name has no M9 straps"
  }
}

# BUMPS
# A checkerboard from half a pitch in. Each bump feeds its net's M9 strap
# under its footprint at three points along the strap.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set prefix $::env(HAZEBROUCK_BUMPS)
set table [open $prefix.csv w]
set sources [open $prefix.toml w]
puts $table "bump,net,x_um,y_um,strap_x_um"
set points {VDD {} VSS {}}
set count 0
for {set i 0} {$pitch / 2 + $i * $pitch < $width} {incr i} {
  for {set j 0} {$pitch / 2 + $j * $pitch < $height} {incr j} {
    set x [expr {$pitch / 2 + $i * $pitch}]
    set y [expr {$pitch / 2 + $j * $pitch}]
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set best ""
    foreach strap $straps($net) {
      lassign $strap x0 x1 y0 y1
      set centre [expr {($x0 + $x1) / 2}]
      if {$y0 <= $y && $y <= $y1 && abs($centre - $x) <= $pad / 2 && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
        set best $centre
      }
    }
    if {$best eq ""} {
      utl::error FLW 961 "No $net strap on M9 under the bump at ($x, $y)"
    }
    puts $table [format "B%d_%d,%s,%.3f,%.3f,%.3f" $i $j $net $x $y $best]
    foreach offset [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
      dict lappend points $net [format {["M9", %.3f, %.3f]} $best [expr {$y + $offset}]]
    }
    incr count
  }
}
puts $sources "\[power\]"
dict for {net list} $points {
  puts $sources "sources.$net = \[[join $list {, }]\]"
}
close $table
close $sources
puts "Bump map: $count bumps at $pitch um into $prefix.csv and $prefix.toml"
