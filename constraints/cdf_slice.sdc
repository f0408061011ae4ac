source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without one and leaves the scan
# controls free, so that shift paths get hold repair together with func.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period 909
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# test_mode has no load inside the slice, which has no reset synchronizer to
# bypass, so only the scan enable is held.
if {$mode eq "func"} {
  # Functional mode: scan shift disabled
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have a typical view only, so they take twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# DRIVERS AND LOADS
# Abstract views are written without a driver on the clock port, which
# write_timing_model would otherwise add to every arc.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
if {![info exists ::env(HAZEBROUCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 $outputs

# SPINE PORTS
# Every slice port is registered on both sides, and the top drives and
# samples it from its spine registers. The top's share of the cycle is its
# flop, the spine wire to the farthest slice of a row and the skew across
# the hierarchy, about 450 ps, which leaves the slice 429 ps from its pins
# to its edge registers.
set outside [at_mean_arrival clk]
set input_budget 450
set output_budget 450
if {$mode eq "shift"} {
  set input_budget 2000
  set output_budget 2000
}

# scan_en only moves in shift, where the clock runs at 10 ns, and sign-off
# holds it by case analysis in both of its modes. The flow leaves it free
# for hold repair, so there it gets the shift budget.
set enable_budget $input_budget
if {$mode eq "flow"} {
  set enable_budget 2000
}
set spine_inputs {}
foreach port $inputs {
  if {[get_full_name $port] ne "scan_en"} {
    lappend spine_inputs $port
  }
}
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN ENABLE IN THE FLOW
# The flow times scan_en against the 909 ps clock, at which its fan-out to
# every scan flop leads the report and would be buffered for nothing. Its
# paths get eleven cycles (10.0 ns, the shift period) for setup, and the
# hold check stays at the launch edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}
