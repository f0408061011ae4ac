set block [ord::get_db_block]

# SLICE COLUMNS
# Two rows of slices face the spine, with plain channels between
# neighbours. The west end holds the host logic and the east end the
# register files and the media logic, both for the whole core height, and
# the east end is as wide as the 2:1 outline leaves.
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
set slices_width [expr {($columns - 1) * $pitch + $slice_width}]
set spine $::env(HAZEBROUCK_SPINE)
set west_end $::env(HAZEBROUCK_WEST_END)
set core_height [expr {$grid * ceil((2 * $slice_height + $spine) / $grid - 1e-6)}]
set core_width [expr {2 * $core_height}]
set east_end [expr {$core_width - $west_end - $slices_width}]

# With four columns the 2:1 outline leaves no room for the east end, so the
# core is widened to give it twice the west end's width, and the spine grows
# with the height.
if {$east_end < 2 * $west_end} {
  set core_width [expr {$grid * ceil(($slices_width + 3 * $west_end) / $grid - 1e-6)}]
  set core_height [expr {$grid * round($core_width / 2.0 / $grid)}]
  set core_width [expr {2 * $core_height}]
  set east_end [expr {$core_width - $west_end - $slices_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: %d slices of %.2f x %.2f um in %d columns, core %.2f x %.2f um (%.2f:1), spine %.2f um, ends %.2f and %.2f um" \
  $slices $slice_width $slice_height $columns $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {$core_height - 2 * $slice_height}] $west_end $east_end]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
