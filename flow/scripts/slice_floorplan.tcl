set block [ord::get_db_block]

# PIN GROUPS
# Every port sits on the south edge, which faces the spine. Groups run from
# west to east: message links next to the home, the write broadcast with the
# epoch ports that share its spine stages, clock and test in the middle, the
# read return, then the media ports.
set groups {
  messages {msg_in_* msg_out_*}
  write    {in_* epoch_*}
  control  {scan_in* slice_id* rst_n clk scan_en test_mode bist_* scan_out*}
  read     {ret_*}
  media    {mreq_* mrsp_* mack_* media_replay}
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}

set placed {}
dict for {group patterns} $groups {
  set members {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary $ports] {
      if {[string match $pattern $port] && $port ni $placed && $port ni $members} {
        lappend members $port
      }
    }
  }
  dict set members_of $group $members
  lappend placed {*}$members
}

set strays {}
foreach port $ports {
  if {$port ni $placed} {
    lappend strays $port
  }
}
if {[llength $strays]} {
  utl::warn FLW 901 "Ports outside every interface group go with control: $strays"
  dict lappend members_of control {*}$strays
}

# PIN POSITIONS
# Pins are spread evenly along the south edge in group order, bus bits in
# order, alternating between M5 and M3 so that each layer keeps three tracks
# between neighbouring pins.
set core [$block getCoreArea]
set edge_start [ord::dbu_to_microns [$core xMin]]
set edge_width [expr {[ord::dbu_to_microns [$core xMax]] - $edge_start}]
set pitch [expr {$edge_width / double([llength $ports])}]
set tracks {M5 {0.012 0.048 0.024} M3 {0.009 0.036 0.018}}
set k 0
dict for {group members} $members_of {
  foreach port $members {
    set layer [expr {$k % 2 ? "M3" : "M5"}]
    lassign [dict get $tracks $layer] offset track width
    set x [expr {$edge_start + ($k + 0.5) * $pitch}]
    set x [expr {$offset + $track * round(($x - $offset) / $track)}]
    place_pin -pin_name $port -layer $layer -location [list $x 0.096] -pin_size [list $width 0.192] \
      -force_to_die_boundary
    incr k
  }
}

# PORT ROW
# Every port leaves the south edge on M3 or M5. A band along that edge
# takes cells only up to a density, to leave those layers to the port wires.
if {[info exists ::env(HAZEBROUCK_PORT_ROW_DEPTH)] && $::env(HAZEBROUCK_PORT_ROW_DEPTH) > 0} {
  set left [ord::dbu_to_microns [$core xMin]]
  set bottom [ord::dbu_to_microns [$core yMin]]
  create_blockage -region [list $left $bottom [ord::dbu_to_microns [$core xMax]] \
    [expr {$bottom + $::env(HAZEBROUCK_PORT_ROW_DEPTH)}]] -max_density $::env(HAZEBROUCK_PORT_ROW_DENSITY)
}

source $::env(HAZEBROUCK_HOOKS)/scan_swap.tcl
