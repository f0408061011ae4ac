source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

source $::env(HAZEBROUCK_HOOKS)/net_names.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
