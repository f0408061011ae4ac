# TIMING BY CORNER
# The stage reads the extracted SPEF once for both corners, which leaves
# hold at the fast corner a few ps away from sign-off. Each corner reads it
# again here before the figures are printed.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 10
  report_checks -path_delay min -scenes $corner -format end -group_path_count 10
}
