set block [ord::get_db_block]
set core [$block getCoreArea]

# The keep-outs are drawn after macro placement, because the macro placer
# counts a blockage over a fixed macro twice and finds no room for the cells.
set slices {}
set register_files {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cdf_slice { lappend slices $inst }
    fakeregfile_64x64 { lappend register_files $inst }
  }
}
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set row_start [$core xMax]
set row_end [$core xMin]
foreach inst $slices {
  set row_start [expr {min($row_start, [[$inst getBBox] xMin])}]
  set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
}

# KEEP-OUTS
# The channels between slices carry power only, so each slice row is one
# hard blockage with its halo, and each register file has its halo.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set west_edge [expr {$row_start - $halo}]
set east_edge [expr {$row_end + $halo}]
set north_edge [expr {[$core yMax] - $slice_height - $halo}]
set south_edge [expr {[$core yMin] + $slice_height + $halo}]
odb::dbBlockage_create $block $west_edge $north_edge $east_edge [$core yMax]
odb::dbBlockage_create $block $west_edge [$core yMin] $east_edge $south_edge
foreach inst $register_files {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ROWS
# Beside the slice rows only the two end regions keep their rows. Each row
# there is cut at the slice row's halo before the tap and end cells go in,
# which would otherwise be left in the channels outside any row that the
# detailed placer accepts.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $north_edge && [$box yMax] > $south_edge} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set west_sites [expr {($west_edge - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + $site_width * (($east_edge - [$box xMin] + $site_width - 1) / $site_width)}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut
}
puts "Cut $cut rows beside the slices to the two end regions"
