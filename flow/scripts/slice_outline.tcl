set block [ord::get_db_block]
set db [ord::get_db]

# SYNTHESIZED AREA
# Flops are counted at the size of their scan twin, since they are swapped
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is a rectangle of width to height HAZEBROUCK_ASPECT at the starting
# utilization, on a 2.16 um grid that holds whole rows, sites and M1 to M5
# tracks, so that mirrored copies stay on track at the top. A core size given
# in HAZEBROUCK_CORE_WIDTH and HAZEBROUCK_CORE_HEIGHT is taken as it is.
set grid 2.16
set margin 2.16
if {[info exists ::env(HAZEBROUCK_CORE_WIDTH)] && [info exists ::env(HAZEBROUCK_CORE_HEIGHT)]} {
  set core_width $::env(HAZEBROUCK_CORE_WIDTH)
  set core_height $::env(HAZEBROUCK_CORE_HEIGHT)
  foreach size [list $core_width $core_height] {
    set steps [expr {$size / $grid}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "core size $size um is not a multiple of the $grid um grid"
    }
  }
} else {
  set utilization [expr {$::env(HAZEBROUCK_UTILIZATION) / 100.0}]
  set aspect $::env(HAZEBROUCK_ASPECT)
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {$grid * round(sqrt($core_area * $aspect) / $grid)}]
  set core_height [expr {$grid * round($core_width / $aspect / $grid)}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
