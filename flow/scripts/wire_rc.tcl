source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M5 and above, not at the platform's average of
# 51 ohm/um. A level whose trunk runs on other layers names them, one
# horizontal and one vertical, in HAZEBROUCK_CLOCK_LAYERS.
if {[info exists ::env(HAZEBROUCK_CLOCK_LAYERS)] && $::env(HAZEBROUCK_CLOCK_LAYERS) ne ""} {
  set_wire_rc -clock -layers $::env(HAZEBROUCK_CLOCK_LAYERS)
} else {
  set_wire_rc -clock -layer M5
}

# The platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
