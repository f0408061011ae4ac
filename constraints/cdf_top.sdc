source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without one and leaves the scan
# controls free, so that shift paths get hold repair together with func.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period 909
set media_period 1250
if {$mode eq "shift"} {
  set core_period 10000
  set media_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name media_clk -period $media_period [get_ports media_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
if {$mode eq "func"} {
  # Functional mode: scan shift disabled
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: resets come straight from the pins
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Flow: reset synchronizers in use, so that the reset pins' paths through
  # the test bypass do not lead the repair. scan_en stays free for the hold
  # repair of shift paths.
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they take twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(HAZEBROUCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk media_clk tck}]
}
set_load 10 [all_outputs]

# PORT GROUPS
# The last four scan chains are the top's own: three on clk, then one on
# media_clk. The chains before them belong to the slices. The TAP's
# registers are on no chain.
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < $chains - 1} {incr i} {
  lappend core_scan_in [get_ports "scan_in\[$i\]"]
  lappend core_scan_out [get_ports "scan_out\[$i\]"]
}
set media_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set media_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]

set host_inputs [get_ports {host_req_valid host_req_opcode* host_req_addr* host_req_tag* host_req_data* host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_opcode* host_rsp_status* host_rsp_tag* host_rsp_data*}]
set core_test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set media_inputs [get_ports {media*_req_ready media*_rsp_valid media*_rsp_tag* media*_rsp_data* media*_rsp_last}]
set media_outputs [get_ports {media*_req_valid media*_req_write media*_req_addr* media*_req_tag* media*_req_data* media*_req_last media*_rsp_ready}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]

# Budgets: host and media ports as the specification gives them, test ports
# at a fifth of the 10 ns test clock, and every port at a fifth in shift
set host_in 410
set host_out 450
set media_in 500
set media_out 500
set test_budget 2000
if {$mode eq "shift"} {
  set host_in $test_budget
  set host_out $test_budget
  set media_in $test_budget
  set media_out $test_budget
}

# CORE CLOCK PORTS
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max $host_in [concat $host_inputs $core_test_inputs]
set_input_delay {*}$core_outside -min 0 [concat $host_inputs $core_test_inputs]
set_output_delay {*}$core_outside -max $host_out [concat $host_outputs $core_scan_out]
set_output_delay {*}$core_outside -min 0 [concat $host_outputs $core_scan_out]

# TEST INPUTS IN THE FLOW
# The flow leaves scan_en and test_mode free and times them, with the core
# scan inputs and outputs, against the 909 ps clock, at which their fan-out
# and the chains' long legs to the ports lead the report and would be
# buffered for nothing. They only move in shift, where the clock runs at
# 10 ns, so their paths get eleven cycles for setup and the hold check stays
# at the launch edge.
# In test the media and TAP clocks also come from the tester, so their
# registers see scan_en and test_mode only in sign-off's shift mode.
if {$mode eq "flow"} {
  set_multicycle_path -setup 11 -from $core_test_inputs
  set_multicycle_path -hold 10 -from $core_test_inputs
  set_false_path -from $core_test_inputs -to [get_clocks {media_clk tck}]
  set_multicycle_path -setup 11 -to $core_scan_out
  set_multicycle_path -hold 10 -to $core_scan_out
}

# SCAN PORTS IN FUNCTIONAL MODE
# The slices' timing views keep their scan arcs without the scan_en
# condition, so the core scan ports would be timed through the slices at the
# host budgets, and the media chain's ports at the media budgets across the
# die. They carry no data while scan_en is low, which the bench asserts in
# every functional run while it drives every scan input at random.
if {$mode eq "func"} {
  set_false_path -from [concat $core_scan_in $media_scan_in]
  set_false_path -to [concat $core_scan_out $media_scan_out]
}

# MEDIA CLOCK PORTS
set media_outside [at_mean_arrival media_clk]
set_input_delay {*}$media_outside -max $media_in [concat $media_inputs $media_scan_in]
set_input_delay {*}$media_outside -min 0 [concat $media_inputs $media_scan_in]
set_output_delay {*}$media_outside -max $media_out [concat $media_outputs $media_scan_out]
set_output_delay {*}$media_outside -min 0 [concat $media_outputs $media_scan_out]

# MEDIA SCAN PORTS IN THE FLOW
# The media chain's ports stand with the other test pins on the west edge,
# about a millimetre from the media registers, and carry data only in
# shift, where the tester clocks them at 10 ns. The flow gives their paths
# eight media cycles (10 ns) for setup and keeps the hold check at the
# launch edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 8 -from $media_scan_in
  set_multicycle_path -hold 7 -from $media_scan_in
  set_multicycle_path -setup 8 -to $media_scan_out
  set_multicycle_path -hold 7 -to $media_scan_out
}

# TEST ACCESS PORT
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max $test_budget $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs
set_output_delay {*}$tap_outside -max $test_budget $tap_outputs
set_output_delay {*}$tap_outside -min 0 $tap_outputs

# RESETS
# Each reset is asserted asynchronously and released through the two-flop
# synchronizer of its domain. In shift mode test_mode hands it to the logic
# as an ordinary input from the tester.
set reset_ports [get_ports {rst_n media_rst_n trst_n}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$media_outside -max $test_budget [get_ports media_rst_n]
  set_input_delay {*}$tap_outside -max $test_budget [get_ports trst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$media_outside -min 0 [get_ports media_rst_n]
  set_input_delay {*}$tap_outside -min 0 [get_ports trst_n]
} else {
  set_input_delay {*}$core_outside 0 [get_ports rst_n]
  set_input_delay {*}$media_outside 0 [get_ports media_rst_n]
  set_input_delay {*}$tap_outside 0 [get_ports trst_n]
  # Asynchronous reset assertion: bounded so that every flop of a domain sees it within a cycle
  set_max_delay -ignore_clock_latency 900 -from $reset_ports
  # Asynchronous reset assertion: no hold relation to any clock
  set_false_path -hold -from $reset_ports
}

# CLOCK CROSSINGS
# The domains are asynchronous. Every crossing is a Gray pointer, a
# handshake or a two-flop synchronizer, so each path is bounded to 900 ps
# to keep the skew between the bits of a pointer under one core cycle,
# and has no hold relation. No path runs between media_clk and tck.
# Core to media: outbound pointers and the core side of handshakes
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk] -to [get_clocks media_clk]
# Core to media: no hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks media_clk]
# Media to core: inbound pointers, media reset state and register-file status
set_max_delay -ignore_clock_latency 900 -from [get_clocks media_clk] -to [get_clocks clk]
# Media to core: no hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks media_clk] -to [get_clocks clk]
# Core to test access port: BIST status and done into the TAP's synchronizer
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk] -to [get_clocks tck]
# Core to test access port: no hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Test access port to core: BIST start into the core's synchronizer
set_max_delay -ignore_clock_latency 900 -from [get_clocks tck] -to [get_clocks clk]
# Test access port to core: no hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
