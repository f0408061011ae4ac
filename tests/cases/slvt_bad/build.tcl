set platform $::env(PLATFORM_DIR)
set case [file dirname [info script]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog $case/cdf_slice.v
link_design cdf_slice

initialize_floorplan -die_area {0 0 21.6 10.8} -core_area {1.08 1.08 20.52 9.72} -site asap7sc7p5t

# Three of the nine logic cells are SLVT (33%), and the last flop is left unplaced
set block [ord::get_db_block]
set x 1.08
foreach name {u_tap_0 u_inv_0 u_nand_0 u_nor_0 u_buf_0 u_inv_1 u_inv_2 u_flop_0 u_flop_1} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 1.08]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 1.08}]
}

source [file join $case ../../../scripts/check_slvt.tcl]
