set platform $::env(PLATFORM_DIR)
set case [file dirname [info script]]

foreach lib $::env(HAZEBROUCK_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $case/cdf_top.v
link_design cdf_top

initialize_floorplan -die_area {0 0 64.8 21.6} -core_area {2.16 2.16 62.64 19.44} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Both clk flops hang on one root buffer. One media_clk flop hangs on its
# root buffer and the other behind 64 more buffers, far over the insertion
# cap and the skew limit.
set block [ord::get_db_block]
set x 2.16
foreach inst [$block getInsts] {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 2.16]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 0.54}]
}

source [file join $case ../../../scripts/check_clock_tree.tcl]
