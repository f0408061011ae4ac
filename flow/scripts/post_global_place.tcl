source $::env(HAZEBROUCK_HOOKS)/scan_stitch.tcl

# Port buffers added by the placement stage join the supply nets
global_connect

# The port row's partial blockage has done its work in global placement.
# Detailed placement counts the taps inside it as overlaps, so it goes.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
