set block [ord::get_db_block]

# MACROS BY QUERY
# The open-block buffer is the only 64x256. Of the 256x64 macros, those under
# the metadata cache hold the mapping entries and the rest are the
# fingerprint ways, taken in name order.
set open_blocks {}
set metadata {}
set ways {}
foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    lappend open_blocks $inst
  } elseif {$master eq "fakeram_256x64" && [string match -nocase *meta* [$inst getName]]} {
    lappend metadata $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend ways $inst
  }
}
if {[llength $open_blocks] != 1 || [llength $metadata] != 2 || [llength $ways] != 4} {
  utl::error FLW 920 "Expected 1 open-block buffer, 2 metadata and 4 fingerprint macros,\
    found [llength $open_blocks], [llength $metadata] and [llength $ways]"
}

set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set ram_width [ord::dbu_to_microns [[[lindex $ways 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex $ways 0] getMaster] getHeight]]

# Macro corners sit on a grid of whole rows and M4 tracks (2.16 um) in y and
# of M3 tracks and sites (0.108 um) in x, so every pin stays on track in R0 and MY.
set row_grid 2.16
set site_grid 0.108
set gap 2.16
set upper [expr {$row_grid * floor(($top - $ram_height) / $row_grid)}]
set lower [expr {$upper - $gap - $ram_height}]
set lower [expr {$row_grid * floor($lower / $row_grid)}]

# METADATA COLUMN
# Against the west edge, pins facing east into the home logic
foreach inst $metadata y [list $upper $lower] {
  place_macro -macro_name [$inst getName] -location [list $left $y] -orientation MY
}

# FINGERPRINT WAYS
# Two columns at the east edge. The western one is mirrored, so that all
# four pin edges face the compare channel between the columns.
set channel 15.0
set east_column [expr {$site_grid * floor(($right - $ram_width) / $site_grid)}]
set west_column [expr {$site_grid * floor(($east_column - $channel - $ram_width) / $site_grid)}]
foreach inst $ways x [list $west_column $west_column $east_column $east_column] \
        y [list $upper $lower $upper $lower] orientation {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# OPEN-BLOCK BUFFER
# At the north edge, mirrored with its pin edge on the centre line of the
# packer's area between the metadata column and the ways
set buffer [lindex $open_blocks 0]
set buffer_width [ord::dbu_to_microns [[$buffer getMaster] getWidth]]
set buffer_height [ord::dbu_to_microns [[$buffer getMaster] getHeight]]
set centre [expr {($left + $ram_width + $west_column) / 2.0}]
set x [expr {$site_grid * round(($centre - $buffer_width) / $site_grid)}]
set y [expr {$row_grid * floor(($top - $buffer_height) / $row_grid)}]
place_macro -macro_name [$buffer getName] -location [list $x $y] -orientation MY

# KEEP-OUTS
# A hard blockage over each macro's halo keeps global placement, and not only
# legalisation, out of the ring where the rows are cut.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach inst [concat $open_blocks $metadata $ways] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
