set block [ord::get_db_block]
set gate_limit $::env(HAZEBROUCK_GATE_SINKS)
set span_limit 0
if {[info exists ::env(HAZEBROUCK_GATE_SPAN)]} {
  set span_limit [ord::microns_to_dbu $::env(HAZEBROUCK_GATE_SPAN)]
}

# Halve a list of {iterm x y} along its longer side until each part fits in
# count and, where a span limit is given, in half-perimeter
proc split_sinks {sinks limit span_limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {$span_limit > 0 && $width + $height > $span_limit}]
  if {[llength $sinks] <= $limit && !$spread || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
                 [split_sinks [lrange $sorted $half end] $limit $span_limit]]
}

# CLOCK GATE SPLIT
# Synthesis gives each enable one gate, which can clock several hundred
# registers through a subtree of its own. Those subtrees differ in depth, so
# the gated registers spread over about 90 ps. Each gate is copied next to
# every group of at most HAZEBROUCK_GATE_SINKS of its registers, and the tree
# then reaches every gate at one level.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# GATES KEPT WHOLE
# A copy is clocked a gate delay ahead of its registers, and the enable must
# reach every copy along the register, so a large gate whose enable arrives
# late cannot be split (the response gate's 55 copies missed by 415 ps). A
# gate with more than HAZEBROUCK_GATE_TREE_SINKS registers and less enable
# slack than HAZEBROUCK_GATE_TREE_SLACK (ps, ideal clocks) stays where the
# placer put it, by its enable logic, and the level gives its net a tree of
# its own.
set ::tree_gates {}
if {[info exists ::env(HAZEBROUCK_GATE_TREE_SLACK)] && $::env(HAZEBROUCK_GATE_TREE_SLACK) ne ""} {
  estimate_parasitics -placement
  set picoseconds [expr {[sta::time_ui_sta 1.0] / 1e-12}]
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL" || [llength [$gated_net getITerms]] - 1 <= $::env(HAZEBROUCK_GATE_TREE_SINKS)} {
      continue
    }
    set slack [expr {[get_property [get_pins "[$gate getName]/ENA"] slack_max] * $picoseconds}]
    if {$slack < $::env(HAZEBROUCK_GATE_TREE_SLACK)} {
      lappend ::tree_gates $gate
      puts [format "Gate %s kept whole: %d registers, enable slack %.1f ps" \
        [$gate getName] [expr {[llength [$gated_net getITerms]] - 1}] $slack]
    }
  }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || $gate in $::tree_gates} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [split_sinks $sinks $gate_limit $span_limit]
  if {[llength $groups] < 2} {
    continue
  }

  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "Clock gate split: [llength $gates] gates, $copies copies added, [llength $::tree_gates] kept whole"

# Each enable now drives every copy of its gate
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
