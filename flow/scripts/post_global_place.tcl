source $::env(HAZEBROUCK_HOOKS)/scan_stitch.tcl

# Port buffers added by the placement stage join the supply nets
global_connect
