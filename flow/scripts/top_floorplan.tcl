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

# EDGES
# The end regions run the whole core height, so the ports spread over the
# whole of each edge and the clocks stay at the middle of the spine.
set core [$block getCoreArea]
set edge_top [ord::dbu_to_microns [$core yMax]]
set edge_bottom [ord::dbu_to_microns [$core yMin]]
set middle [expr {($edge_top + $edge_bottom) / 2.0}]

# WEST EDGE
# Host requests above the clock, host responses below it, then the test pins
set host_requests [ports_matching host_req_*]
set host_responses [ports_matching host_rsp_*]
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
place_edge [ports_matching {media0_*}] east $edge_top [expr {$middle + 0.5}]
place_edge $media_clock east [expr {$middle + 0.5}] [expr {$middle - 0.5}]
place_edge [ports_matching {media1_*}] east [expr {$middle - 0.5}] $edge_bottom

source $::env(HAZEBROUCK_HOOKS)/scan_swap.tcl
