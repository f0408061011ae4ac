set block [ord::get_db_block]

# RETURN SELECT COPIES
# Each slice's copy of its select flop drives only the 512 merge gates of its
# column, but its data comes from the arbitration at the west end, which
# pulled it out of the eastern columns in global placement. The copies are
# fixed in the middle of the spine at their slice's return pins for global
# placement, so that the merge gates gather there, and the post-placement
# hook releases them.
set core [$block getCoreArea]
set rows [lsort -integer -unique -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] [$row getOrient]
}]]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend fixed [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    lappend fixed [$blockage getBBox]
  }
}

proc overlaps_fixed {x y width height} {
  upvar fixed fixed
  foreach box $fixed {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set copies 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "cdf_slice"} {
    continue
  }
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$slice getName] -> index]} {
    continue
  }
  set copy [$block findInst "u_ret_merge.g_data_select\\\[$index\\\].u_copy"]
  if {$copy eq "NULL"} {
    utl::error FLW 975 "No return select copy for [$slice getName]"
  }

  # Middle of the slice's return data pins, in the row at the middle of the spine.
  # The north slice's copy takes the row above it, the south slice's the row below.
  set sum 0.0
  set pins 0
  foreach iterm [$slice getITerms] {
    if {[string match ret_data* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set sum [expr {$sum + $x}]
      incr pins
    }
  }
  lassign [[$slice findITerm clk] getAvgXY] found pin_x pin_y
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set row [lsearch -exact -index 0 -sorted -integer -bisect $rows $middle]
  if {$pin_y < $middle} {
    incr row -1
  }
  set y [lindex $rows $row 0]

  set master [$copy getMaster]
  set x [expr {[$core xMin] + $site_width * round(($sum / $pins - [$core xMin]) / $site_width)}]
  while {[overlaps_fixed $x $y [$master getWidth] [$master getHeight]]} {
    incr x $site_width
  }
  $copy setOrient [lindex $rows $row 1]
  $copy setLocation $x $y
  $copy setPlacementStatus FIRM
  puts [format "Fixed %s at (%.2f, %.2f) for the %d return pins of %s" [$copy getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pins [$slice getName]]
  incr copies
}
if {$copies == 0} {
  utl::error FLW 976 "No return select copy was fixed"
}
