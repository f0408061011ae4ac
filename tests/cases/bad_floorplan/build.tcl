set platform $::env(PLATFORM_DIR)
set case [file dirname [info script]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $case/cdf_slice.v
link_design cdf_slice

# A slice outline of the right shape, far too large for its contents
initialize_floorplan -die_area {0 0 94.32 64.8} -core_area {2.16 2.16 92.16 62.64} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The way is turned on its side, so its pins leave the track grid
place_macro -macro_name u_way -location {40.0 10.8} -orientation R90

# ret_valid is on the north edge, and in_valid on M7 above the slice's M6
foreach {port layer x y} {clk M5 30.012 0.096 scan_en M5 31.02 0.096 in_valid M7 32.016 0.096
                          ret_valid M5 33.012 64.704 scan_in[0] M5 34.02 0.096 scan_in[1] M5 35.004 0.096
                          scan_in[2] M5 36.012 0.096 scan_in[3] M5 37.02 0.096 scan_out[0] M5 38.004 0.096
                          scan_out[1] M5 39.012 0.096 scan_out[2] M5 40.02 0.096 scan_out[3] M5 41.004 0.096} {
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.032 0.192} -force_to_die_boundary
}

# Two flops were never swapped and no chain is stitched
source [file join $case ../../../scripts/check_floorplan.tcl]
