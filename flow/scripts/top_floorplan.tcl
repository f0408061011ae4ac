set block [ord::get_db_block]

# Spreads ports evenly down an edge between two heights, alternating between
# M4 and M6 so that each layer keeps two free tracks between pins
proc place_edge {ports side top bottom} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$side eq "west" ? 0.096 : [ord::dbu_to_microns [$die xMax]] - 0.096}]
  set pitch [expr {($top - $bottom) / double([llength $ports])}]
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set k 0
  foreach port $ports {
    set layer [expr {$k % 2 ? "M6" : "M4"}]
    lassign [dict get $tracks $layer] offset track width
    set y [expr {$top - ($k + 0.5) * $pitch}]
    set y [expr {$offset + $track * round(($y - $offset) / $track)}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list 0.192 $width] \
      -force_to_die_boundary
    incr k
  }
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return [lsort -dictionary $found]
}

# Ports of several groups in the order given, each group sorted by name
proc ports_in_order {groups} {
  set found {}
  foreach group $groups {
    lappend found {*}[ports_matching $group]
  }
  return $found
}

# EDGES
# The ports spread over HAZEBROUCK_PORT_SPAN of each edge, centred on the
# spine, with the clocks at its middle. The handshake and header pins stand
# nearest the middle, where their logic is, and the data pins outside them.
set core [$block getCoreArea]
set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set span [expr {min($::env(HAZEBROUCK_PORT_SPAN), [ord::dbu_to_microns [$core dy]])}]
set edge_top [expr {$middle + $span / 2.0}]
set edge_bottom [expr {$middle - $span / 2.0}]

# WEST EDGE
# Host requests above the clock, host responses below it, then the test pins
set host_requests [ports_in_order {host_req_data* host_req_addr* host_req_tag* host_req_opcode* \
  host_req_valid host_req_ready}]
set host_responses [ports_in_order {host_rsp_valid host_rsp_ready host_rsp_opcode* host_rsp_status* \
  host_rsp_tag* host_rsp_data*}]
set core_clock {clk rst_n}
set test [ports_matching {test_mode scan_en scan_in* scan_out* tck tms tdi tdo trst_n}]
set step [expr {($edge_top - $edge_bottom) / double([llength $host_requests] + [llength $host_responses] + 2 + [llength $test])}]
set clock_top [expr {$middle + $step}]
place_edge $host_requests west $edge_top $clock_top
place_edge $core_clock west $clock_top [expr {$middle - $step}]
set test_top [expr {$middle - $step - [llength $host_responses] * $step}]
place_edge $host_responses west [expr {$middle - $step}] $test_top
place_edge $test west $test_top $edge_bottom

# EAST EDGE
# Media port 0 in the upper half, port 1 in the lower, the media clock between
set media_clock {media_clk media_rst_n}
set media0 [ports_in_order {media0_req_data* media0_rsp_data* media0_req_addr* media0_req_tag* \
  media0_rsp_tag* media0_req_write media0_req_last media0_rsp_last media0_req_valid media0_req_ready \
  media0_rsp_valid media0_rsp_ready}]
set media1 [ports_in_order {media1_rsp_ready media1_rsp_valid media1_req_ready media1_req_valid \
  media1_rsp_last media1_req_last media1_req_write media1_rsp_tag* media1_req_tag* media1_req_addr* \
  media1_rsp_data* media1_req_data*}]
place_edge $media0 east $edge_top [expr {$middle + 0.5}]
place_edge $media_clock east [expr {$middle + 0.5}] [expr {$middle - 0.5}]
place_edge $media1 east [expr {$middle - 0.5}] $edge_bottom

source $::env(HAZEBROUCK_HOOKS)/scan_swap.tcl
