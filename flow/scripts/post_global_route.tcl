# REPAIR WITH ROUTED PARASITICS
# On d1 the paths that met after the tree missed by up to 64 ps at global
# route, and sign-off read the routed slice within 1 ps of global route. Setup
# and hold are repaired once more here, against the global route's own
# parasitics, so that detailed routing starts from a netlist that meets.
set ::env(SETUP_SLACK_MARGIN) $::env(HAZEBROUCK_GRT_SETUP_MARGIN)
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# HAZEBROUCK_GRT_REPAIR names the repairs that run here (design, setup,
# hold; all three unless set). On u3's top the slew repair took 44 minutes,
# the setup repair left the worst path where it was (-444.3 ps), and the hold
# repair made about four moves a minute on 3,302 endpoints, so the top routes
# its tree stage's netlist as it stands and leaves the rest to an ECO on the
# routed database.
set repairs {design setup hold}
if {[info exists ::env(HAZEBROUCK_GRT_REPAIR)]} {
  set repairs $::env(HAZEBROUCK_GRT_REPAIR)
}
if {[llength $repairs]} {
  global_route -start_incremental
  if {[info exists ::env(HAZEBROUCK_GRT_SLEW_MARGIN)]} {
    set ::env(SLEW_MARGIN) $::env(HAZEBROUCK_GRT_SLEW_MARGIN)
  }
  if {"design" in $repairs} {
    repair_design_helper
  }
  if {"setup" in $repairs} {
    # A level whose repair works on many endpoints that need RTL changes may
    # repair only the worst HAZEBROUCK_REPAIR_TNS_PERCENT of them after the tree
    if {[info exists ::env(HAZEBROUCK_REPAIR_TNS_PERCENT)]} {
      set ::env(TNS_END_PERCENT) $::env(HAZEBROUCK_REPAIR_TNS_PERCENT)
    }
    # g1's router stopped on an edge whose usage had wrapped below zero
    # (GRT-0229, usage 65534) at its first reroute after a setup repair that
    # had removed one buffer, twice, so buffers are not removed here
    set ::env(SKIP_BUFFER_REMOVAL) 1
    repair_timing_helper -setup -max_iterations $::env(HAZEBROUCK_GRT_SETUP_ITERATIONS)
    unset ::env(SKIP_BUFFER_REMOVAL)
  }
  # The setup repair's buffering can leave a long net behind it. On v1 one
  # buffer came to drive 336.9 fF into three slices (7.1 ns of slew, -2.1 ns
  # of slack), so the slew repair runs once more after it.
  if {"design" in $repairs && "setup" in $repairs} {
    repair_design_helper
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

  # Hold is repaired in an incremental route of its own, after the other
  # repairs' nets are routed again
  if {"hold" in $repairs} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_timing_helper -hold
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
  }
}
check_placement -verbose
source $::env(HAZEBROUCK_HOOKS)/net_names.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
