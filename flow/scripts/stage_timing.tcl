# Timing of one stage's database at one corner and mode, one corner a session
# (make -f flow/flow.mk flow-top-stage-timing FLOW_VARIANT=... FLOW_STAGE=...):
# global-route parasitics where the database has routes, else placement
# estimates; the port budgets as the SDC gives them on a built tree.
foreach lib $::env(HAZEBROUCK_LIBS) {
  read_liberty $lib
}
read_db $::env(HAZEBROUCK_ODB)
set stage [string index [file tail $::env(HAZEBROUCK_ODB)] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(HAZEBROUCK_SDC)
source $::env(HAZEBROUCK_HOOKS)/wire_rc.tcl
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "Parasitics: global routes"
} else {
  estimate_parasitics -placement
  puts "Parasitics: placement"
}
set path_delay [expr {$::env(HAZEBROUCK_CORNER) eq "fast" ? "min" : "max"}]
puts "Corner $::env(HAZEBROUCK_CORNER), mode $::env(SIGNOFF_MODE), $path_delay paths"
report_worst_slack -$path_delay -digits 1
report_tns -$path_delay -digits 1
report_checks -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $path_delay -group_path_count 3 -endpoint_path_count 1 -fields {cap slew fanout} -digits 1
