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
set row_end [$core xMin]
foreach inst $slices {
  set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
}

# KEEP-OUTS
# The channels between slices carry power only, so each slice row is one
# hard blockage with its halo, and each register file has its halo.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $slice_height - $halo}] \
  [expr {$row_end + $halo}] [$core yMax]
odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [expr {$row_end + $halo}] [expr {[$core yMin] + $slice_height + $halo}]
foreach inst $register_files {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ROWS
# No cell stands beside a slice, so the rows there go before the tap and end
# cells, which would otherwise be left in the channels outside any row that
# the detailed placer accepts.
set north_edge [expr {[$core yMax] - $slice_height - $halo}]
set south_edge [expr {[$core yMin] + $slice_height + $halo}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_edge || [$box yMax] <= $south_edge} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed rows beside the slices"
