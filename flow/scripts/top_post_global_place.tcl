set block [ord::get_db_block]

# The return select copies were fixed for global placement only
foreach inst [$block getInsts] {
  if {[string match u_ret_merge.g_data_select*.u_copy [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(HAZEBROUCK_HOOKS)/post_global_place.tcl
