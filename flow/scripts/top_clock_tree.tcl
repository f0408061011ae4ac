source $::env(HAZEBROUCK_HOOKS)/macro_clock_detach.tcl
source $::env(HAZEBROUCK_HOOKS)/clock_gate_split.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(HAZEBROUCK_TRUNK_BUFFER)]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at x y (microns) from net input to net output
proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# SINKS OF CLK
# Synthesis leaves every register, clock gate and slice of clk on the port's
# net, since the core clock has no mux or divider.
set root [[$block findBTerm clk] getNet]
set slice_pins {}
set top_sinks {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "cdf_slice"} {
    lappend slice_pins $iterm
  } else {
    set kept [lsearch -exact $::tree_gates [$iterm getInst]]
    if {$kept >= 0} {
      set class tree$kept
    } elseif {[string match ICG* [$master getName]]} {
      set class gates
    } else {
      set class registers
    }
    lappend top_sinks [list $iterm $class {*}[iterm_xy $iterm]]
  }
}
puts "Core clock: [llength $slice_pins] slice pins, [llength $top_sinks] top sinks"

# GEOMETRY
# Slices of one column face each other across the spine, and their clock
# pins share an x within a few microns.
set columns {}
foreach iterm [lsort -command {apply {{a b} {
  expr {[lindex [iterm_xy $a] 0] < [lindex [iterm_xy $b] 0] ? -1 : 1}
}}} $slice_pins] {
  set x [lindex [iterm_xy $iterm] 0]
  if {[llength $columns] && abs($x - [lindex $columns end 0]) < 20.0} {
    lset columns end 1 [concat [lindex $columns end 1] [list $iterm]]
  } else {
    lappend columns [list $x [list $iterm]]
  }
}
set column_xs {}
foreach column $columns {
  set sum 0.0
  foreach iterm [lindex $column 1] {
    set sum [expr {$sum + [lindex [iterm_xy $iterm] 0]}]
  }
  lappend column_xs [expr {$sum / [llength [lindex $column 1]]}]
}
set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set middle [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# TRUNK
# Repeaters along the middle of the spine from the port to its centre, at
# most HAZEBROUCK_TRUNK_STEP apart, the first one at the port
proc repeater_line {name master from_x from_y to_x to_y input step {first 1}} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set buffers {}
  for {set k 1} {$k <= $stages} {incr k} {
    set x [expr {$from_x + ($to_x - $from_x) * $k / $stages}]
    set y [expr {$from_y + ($to_y - $from_y) * $k / $stages}]
    set index [expr {$first + $k - 1}]
    set output [clock_net ${name}$index]
    lappend buffers [clock_buffer ${name}${index}_buffer $master $x $y $input $output]
    set input $output
  }
  return $buffers
}

set step $::env(HAZEBROUCK_TRUNK_STEP)
set port_x [expr {$core_left + 1.0}]
set trunk_nets [list $root]
set first [clock_net clk_trunk0]
clock_buffer clk_trunk0_buffer $trunk_master $port_x $middle $root $first
lappend trunk_nets $first
foreach buffer [repeater_line clk_trunk $trunk_master $port_x $middle $centre_x $middle $first $step] {
  lappend trunk_nets [[$buffer findITerm Y] getNet]
}
set centre_net [lindex $trunk_nets end]

# BRANCHES
# From the centre every column gets the same number of repeaters, the last
# one at the column as its slice buffer, which drives the column's two slice
# pins on M7. The middle column stands at the centre, so its repeaters stand
# side by side there, and the post-tree hook sizes them to the outer columns.
# The buffer ahead of each slice buffer is clk_branchN_buffer. Beside it,
# clk_topN_buffer feeds the taps of the top registers around the column, so
# that their wires stay off the slices' path.
set column_master [$db findMaster $::env(HAZEBROUCK_COLUMN_BUFFER)]
set reach 0.0
foreach column_x $column_xs {
  set reach [expr {max($reach, abs($column_x - $centre_x))}]
}
set branch_stages [expr {max(2, int(ceil($reach / $step)))}]
set branch_nets {}
set feed_xs {}
set index 0
foreach column $columns column_x $column_xs {
  set input $centre_net
  set side [expr {$column_x < $centre_x ? -1.0 : 1.0}]
  for {set k 1} {$k <= $branch_stages} {incr k} {
    if {abs($column_x - $centre_x) > $step / 2.0} {
      set x [expr {$centre_x + ($column_x - $centre_x) * $k / $branch_stages}]
    } else {
      set x [expr {$column_x + $side * 2.0 * ($branch_stages - $k)}]
    }
    if {$k == $branch_stages} {
      set name clk_slices$index
      set master $column_master
    } elseif {$k == $branch_stages - 1} {
      set name clk_branch$index
      set master $trunk_master
    } else {
      set name clk_branch${index}_$k
      set master $trunk_master
    }
    set output [clock_net $name]
    clock_buffer ${name}_buffer $master $x $middle $input $output
    lappend trunk_nets $output
    set input $output
    if {$k == $branch_stages - 1} {
      set feed [clock_net clk_top$index]
      clock_buffer clk_top${index}_buffer $trunk_master $x $middle $output $feed
      lappend trunk_nets $feed
      lappend branch_nets $feed
      lappend feed_xs $x
    }
  }
  foreach iterm [lindex $column 1] {
    $iterm disconnect
    $iterm connect $input
  }
  incr index
}
puts [format "Clock trunk: %d repeaters to the centre at (%.1f, %.1f), %d to each column" \
  [expr {[llength $trunk_nets] - 1 - [llength $columns] * ($branch_stages + 1)}] $centre_x $middle $branch_stages]

# TAPS
# Each top sink goes to the nearest column, on its west or east side, and
# gates and registers get taps of their own because a gate adds its own delay
# ahead of its registers. A gate kept whole has a tree of its own below it,
# whose depth differs from gate to gate, so each such gate gets a tap of its
# own. Each tap stands at the middle of its sinks.
set groups {}
foreach sink $top_sinks {
  lassign $sink iterm class x y
  set nearest 0
  set index 0
  foreach column_x $column_xs {
    if {abs($x - $column_x) < abs($x - [lindex $column_xs $nearest])} {
      set nearest $index
    }
    incr index
  }
  set side [expr {$x < [lindex $column_xs $nearest] ? "west" : "east"}]
  dict lappend groups [list $nearest $side $class] $sink
}

# The end regions spread a group over up to 500 um. The tree builder's tree
# below one tap at the east end took 136 ps from its first to its last
# register, so a group wider than HAZEBROUCK_TAP_SPAN (half-perimeter) is
# halved along its longer side until each part fits.
proc split_by_span {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 2}]
  set ys [lmap sink $sinks {lindex $sink 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 2 : 3}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [split_by_span [lrange $sorted $half end] $span]]
}

# A tap more than a trunk step from its feed is reached over repeaters at
# equal spans. The taps of an end region share a feed of their own, a line of
# repeaters from the centre of the trunk to the edge of the end region,
# because the sinks there are up to 500 um from the centre. Hung on the
# centre net each, their lines slowed the slice pins from 288 to 339 ps.
set slices_west ""
set slices_east ""
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  set slices_west [expr {$slices_west eq "" ? [$box xMin] : min($slices_west, [$box xMin])}]
  set slices_east [expr {$slices_east eq "" ? [$box xMax] : max($slices_east, [$box xMax])}]
}
set slices_west [ord::dbu_to_microns $slices_west]
set slices_east [ord::dbu_to_microns $slices_east]
set end_feeds {}
set taps {}
dict for {key group} $groups {
  lassign $key column side class
  set part 0
  foreach sinks [split_by_span $group $::env(HAZEBROUCK_TAP_SPAN)] {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 2]}]
      set sum_y [expr {$sum_y + [lindex $sink 3]}]
    }
    set tap_x [expr {$sum_x / [llength $sinks]}]
    set tap_y [expr {$sum_y / [llength $sinks]}]
    set name clk_tap${column}_${side}_$class
    if {$part > 0 || [llength $sinks] < [llength $group]} {
      append name _$part
    }
    set feed [lindex $branch_nets $column]
    set feed_x [lindex $feed_xs $column]
    if {$tap_x < $slices_west || $tap_x > $slices_east} {
      set end [expr {$tap_x > $slices_east ? "east" : "west"}]
      if {![dict exists $end_feeds $end]} {
        set end_x [expr {$end eq "east" ? $slices_east + 10.0 : $slices_west - 10.0}]
        set end_net $centre_net
        foreach buffer [repeater_line clk_end_$end $trunk_master $centre_x $middle $end_x $middle \
            $centre_net $step] {
          set end_net [[$buffer findITerm Y] getNet]
          lappend trunk_nets $end_net
        }
        dict set end_feeds $end [list $end_net $end_x]
        puts [format "End feed %s: %.1f um from the centre" $end [expr {abs($end_x - $centre_x)}]]
      }
      lassign [dict get $end_feeds $end] feed feed_x
    }
    set spans [expr {int(ceil((abs($tap_x - $feed_x) + abs($tap_y - $middle)) / $step))}]
    set repeaters 0
    if {$spans > 1} {
      set last_x [expr {$feed_x + ($tap_x - $feed_x) * ($spans - 1) / $spans}]
      set last_y [expr {$middle + ($tap_y - $middle) * ($spans - 1) / $spans}]
      foreach buffer [repeater_line clk_feed[string range $name 7 end]_ $trunk_master $feed_x $middle \
          $last_x $last_y $feed $step] {
        set feed [[$buffer findITerm Y] getNet]
        lappend trunk_nets $feed
        incr repeaters
      }
    }
    set tap_net [clock_net $name]
    set tap [clock_buffer ${name}_buffer $trunk_master $tap_x $tap_y $feed $tap_net]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps $tap
    puts [format "Tap %-30s %5d sinks at (%.1f, %.1f), %d repeaters from the feed" $name [llength $sinks] \
      $tap_x $tap_y $repeaters]
    incr part
  }
}
set ::end_feeds $end_feeds
set ::slice_columns_span [list $slices_west $slices_east]

# TEST CLOCK
# The test pins stand at the south end of the west edge, beside a slice row,
# and the TAP is placed with the logic that it tests. Unbuffered, the port's
# driver took 482 ps over the 480 um to the TAP, and the 900 ps bound on
# trst_n counts it through the input delay. Repeaters carry tck up the west
# end to the spine, then along it beside the clk trunk to the middle of the
# TAP's registers, and the tree is built from the last one.
set tck_net [[$block findBTerm tck] getNet]
set tck_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$tck_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tck_sinks $iterm
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set tck_x [expr {$sum_x / [llength $tck_sinks]}]
set tck_y [expr {$sum_y / [llength $tck_sinks]}]
set tck_box [[lindex [[$block findBTerm tck] getBPins] 0] getBBox]
set tck_pin_y [ord::dbu_to_microns [expr {([$tck_box yMin] + [$tck_box yMax]) / 2}]]
set tck_first [clock_net tck_trunk0]
clock_buffer tck_trunk0_buffer $trunk_master $port_x $tck_pin_y $tck_net $tck_first
lappend trunk_nets $tck_first
set tck_root $tck_first
set west_end [expr {$core_left + $::env(HAZEBROUCK_WEST_END)}]
if {$tck_x > $west_end} {
  set legs [list [list $port_x [expr {$middle - 4.32}]] [list $tck_x [expr {$middle - 4.32}]]]
} else {
  set legs [list [list $tck_x $tck_y]]
}
set from [list $port_x $tck_pin_y]
set tck_repeaters 1
foreach leg $legs {
  set buffers [repeater_line tck_trunk $trunk_master {*}$from {*}$leg $tck_root $step $tck_repeaters]
  foreach buffer $buffers {
    set tck_root [[$buffer findITerm Y] getNet]
    lappend trunk_nets $tck_root
    incr tck_repeaters
  }
  set from $leg
}
foreach iterm $tck_sinks {
  $iterm disconnect
  $iterm connect $tck_root
}
puts [format "Test clock: %d sinks around (%.1f, %.1f) behind %d repeaters from the pin" \
  [llength $tck_sinks] $tck_x $tck_y $tck_repeaters]

# TREES OF THE GATES KEPT WHOLE
# The tree builder put the response gate's 525 registers, a strip 242 um
# long, five buffer levels below the gate, so the gate was clocked 254 ps
# ahead of them and its enable check lost that much. Each kept gate gets a
# shallow tree from this hook instead: a leaf buffer beside every group of
# at most HAZEBROUCK_GATE_SINKS registers, and one root buffer at the gate.
# A root with more than HAZEBROUCK_GATE_BRANCH_LEAVES leaves drives a branch
# buffer in the middle of each group of leaves instead, because on the
# response strip the root's own wire spread the leaves over 68 ps. The root
# stands beside the gate, which may be far from its registers, so that the
# long wire is driven by the root and not by the gate.
# Leaves spread wider than HAZEBROUCK_GATE_BRANCH_SPAN (half-perimeter) get
# branches too, one in the middle of each part. On u1 the root of media port
# 1's stage gate drove its 20 leaves directly over 315 um, from its gate at
# the east end, and they came out from 500.9 to 616.8 ps. A gate further than
# HAZEBROUCK_GATE_CENTRE_DISTANCE from the middle of its registers drives,
# in place of the root, a centre buffer there, so that the branches hang
# around it at half the reach and the gate's own wire has one load.
set root_master [$db findMaster $::env(HAZEBROUCK_GATE_ROOT_BUFFER)]
set leaf_master [$db findMaster $::env(HAZEBROUCK_GATE_LEAF_BUFFER)]
proc middle_of {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set kept 0
foreach gate $::tree_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }

  # Leaves
  set leaves {}
  foreach group [split_sinks $sinks $gate_limit $span_limit] {
    set name clk_kept${kept}_leaf[llength $leaves]
    set leaf_net [clock_net $name]
    lassign [middle_of $group] x y
    set buffer [clock_buffer ${name}_buffer $leaf_master [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] $gated_net $leaf_net]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaves [list [$buffer findITerm A] $x $y]
  }

  # Branches
  set branch_limit $::env(HAZEBROUCK_GATE_BRANCH_LEAVES)
  set branch_span 0
  if {[info exists ::env(HAZEBROUCK_GATE_BRANCH_SPAN)]} {
    set branch_span [ord::microns_to_dbu $::env(HAZEBROUCK_GATE_BRANCH_SPAN)]
  }
  set branch_groups [split_sinks $leaves $branch_limit $branch_span]
  set branches {}
  if {[llength $branch_groups] > 1} {
    foreach group $branch_groups {
      set name clk_kept${kept}_branch[llength $branches]
      set branch_net [clock_net $name]
      lassign [middle_of $group] x y
      set buffer [clock_buffer ${name}_buffer $root_master [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $gated_net $branch_net]
      foreach leaf $group {
        set iterm [lindex $leaf 0]
        $iterm disconnect
        $iterm connect $branch_net
      }
      lappend branches [list [$buffer findITerm A] $x $y]
      lappend trunk_nets $branch_net
    }
  } else {
    set branches $leaves
  }

  # Root, or centre
  lassign [middle_of $sinks] middle_x middle_y
  lassign [$gate getLocation] x y
  set reach [ord::dbu_to_microns [expr {abs($middle_x - $x) + abs($middle_y - $y)}]]
  set kind root
  if {[info exists ::env(HAZEBROUCK_GATE_CENTRE_DISTANCE)] && $reach > $::env(HAZEBROUCK_GATE_CENTRE_DISTANCE)} {
    set kind centre
    set x $middle_x
    set y $middle_y
  }
  set root_net [clock_net clk_kept$kept]
  clock_buffer clk_kept${kept}_buffer $root_master [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $gated_net $root_net
  foreach branch $branches {
    set iterm [lindex $branch 0]
    $iterm disconnect
    $iterm connect $root_net
  }
  lappend trunk_nets $root_net
  if {$kind eq "centre"} {
    lappend trunk_nets $gated_net
  }
  puts [format "Gate %s: %d registers on %d leaves, %d branches, %s at (%.1f, %.1f), %.1f um from the gate" \
    [$gate getName] [llength $sinks] [llength $leaves] \
    [expr {[llength $branch_groups] > 1 ? [llength $branches] : 0}] $kind \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $reach]
  incr kept
}

# ROUTING RULE
# The trunk, branches and slice legs get twice the width and spacing
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing *2 -width *2
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# CLOCK GATES
# Each copy drives at most HAZEBROUCK_GATE_SINKS registers after the split,
# so its net gets no tree. A tree there added a buffer to every gated net
# and put the gated registers about 100 ps behind their gate, unevenly. The
# gates are upsized instead, to keep the slew at their registers low.
set gate_master [$db findMaster $::env(HAZEBROUCK_GATE_MASTER)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# TREE BELOW THE TAPS
# Only the listed nets get a tree: the taps, the media clock from its port
# and the test clock from its last repeater.
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [[[$tap findITerm Y] getNet] getName]
}
lappend tree_nets [[[$block findBTerm media_clk] getNet] getName] [$tck_root getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
