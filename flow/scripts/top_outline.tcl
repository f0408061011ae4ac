set block [ord::get_db_block]

# SLICE ROWS
# Two rows of slices face the spine, with plain channels between
# neighbours. The core is twice as wide as it is tall, which leaves the
# spine as the height between the rows.
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdf_slice"} {
    set master [$inst getMaster]
    incr slices
  }
}
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set columns [expr {($slices + 1) / 2}]
set channel $::env(HAZEBROUCK_CHANNEL)

set grid 2.16
set margin 2.16
set pitch [expr {0.432 * floor(($slice_width + $channel) / 0.432)}]
set core_width [expr {($columns - 1) * $pitch + $slice_width}]
set core_width [expr {$grid * ceil($core_width / $grid)}]
set core_height [expr {$grid * round($core_width / 2.0 / $grid)}]
set spine [expr {$core_height - 2 * $slice_height}]

# With three columns the 2:1 outline leaves too thin a spine for the buses
# and the register files, so the spine then sets the height instead.
set min_spine $::env(HAZEBROUCK_MIN_SPINE)
if {$spine < $min_spine} {
  set core_height [expr {$grid * ceil((2 * $slice_height + $min_spine) / $grid)}]
  set spine [expr {$core_height - 2 * $slice_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: %d slices of %.2f x %.2f um in %d columns, core %.2f x %.2f um (%.2f:1), spine %.2f um" \
  $slices $slice_width $slice_height $columns $core_width $core_height \
  [expr {$core_width / $core_height}] $spine]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
