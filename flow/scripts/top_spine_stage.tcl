set block [ord::get_db_block]
set core [$block getCoreArea]

# The flow sources its hooks inside a proc, and the procs below read these
global spine_insts spine_fed cone

# MEDIA SPINE STAGE
# The media response's spine stage and its spare place drive every slice's
# mrsp pins, but global placement leaves them at the east end beside their
# inputs, about 800 um from slice 0. They are moved to the mean x of the
# slices' mrsp pins, east of the t4 registers, with the inverters on their
# outputs. Left behind, those inverters kept every output path going out to
# the east end and back.
proc spine_match {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc spine_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc spine_driver {net} {
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[spine_buffer $inst]} {
    return [spine_driver [[$inst findITerm A] getNet]]
  }
  return $driver
}

proc spine_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[spine_buffer $inst]} {
      lappend loads {*}[spine_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc spine_ported {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [spine_buffer $inst] && [spine_ported [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc spine_side {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::spine_insts [$inst getName]]} {
    return 1
  }
  return [expr {[[$inst getMaster] isBlock] && [string match $::env(HAZEBROUCK_SPINE_PINS) [[$iterm getMTerm] getName]]}]
}

set spine_insts [dict create]
set registers {}
set control {}
set gates {}
set sum 0.0
set pins 0
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match $::env(HAZEBROUCK_SPINE_PINS) [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        set sum [expr {$sum + $x}]
        incr pins
      }
    }
  } elseif {[spine_match $::env(HAZEBROUCK_SPINE_GATES) $name]} {
    lappend gates $inst
    dict set spine_insts $name $inst
  } elseif {[$master isSequential] && [spine_match $::env(HAZEBROUCK_SPINE_REGISTERS) $name]} {
    if {[spine_match $::env(HAZEBROUCK_SPINE_CONTROL) $name]} {
      lappend control $inst
    } else {
      lappend registers $inst
    }
    dict set spine_insts $name $inst
  } elseif {[$master isSequential] && [spine_match $::env(HAZEBROUCK_SPINE_EAST_OF) $name]} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
if {![llength $control] || ![llength $gates] || !$pins} {
  utl::error FLW 980 "Spine stage: [llength $registers] registers, [llength $control] control registers, [llength $gates] gates, $pins slice pins"
}

set inverters {}
foreach inst [concat $registers $control] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [spine_loads [$iterm getNet]] {
      set gate [$load getInst]
      if {[string match INV* [[$gate getMaster] getName]] && ![dict exists $spine_insts [$gate getName]]} {
        lappend inverters [list $gate $inst]
        dict set spine_insts [$gate getName] $gate
      }
    }
  }
}

# STAGE CONE
# The slices' ready pins meet the valid registers in one cycle through an
# AND-OR tree that global placement left beside the slices and at the east
# end, so the handshake went out and back. The data multiplexers select the
# spare place, which now stands in the middle, so they stayed 300 um away
# from both their inputs and their registers. The gates up to
# HAZEBROUCK_SPINE_DEPTH back from the registers' D pins and the gates'
# enables are walked, and those fed from the stage or a slice's mrsp pin are
# pulled into it. Gates fed only from outside (the east end's tag, pending
# flag, read data and reset) stay beside their sources.
set cone [dict create]
set frontier [lmap inst [concat $registers $control] {$inst findITerm D}]
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend frontier $iterm
    }
  }
}
for {set depth 0} {$depth < $::env(HAZEBROUCK_SPINE_DEPTH)} {incr depth} {
  set next {}
  foreach iterm $frontier {
    set driver [spine_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $cone [$inst getName]] || [dict exists $spine_insts [$inst getName]] \
          || [$master isSequential] || [$master isBlock] || [$inst isFixed]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend next $input
      }
    }
  }
  set frontier $next
}

proc spine_fed {inst} {
  set name [$inst getName]
  if {[dict exists $::spine_fed $name]} {
    return [dict get $::spine_fed $name]
  }
  dict set ::spine_fed $name 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set driver [spine_driver [$iterm getNet]]] eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[spine_side $driver] || ([dict exists $::cone [$source getName]] && [spine_fed $source])} {
      dict set ::spine_fed $name 1
      break
    }
  }
  return [dict get $::spine_fed $name]
}

set spine_fed [dict create]
set pulled [dict create]
dict for {name inst} $cone {
  if {[spine_fed $inst]} {
    dict set pulled $name $inst
  }
}
set spine_insts [dict merge $spine_insts $pulled]

# OWN COPIES FOR THE STAGE
# Some gates of the cone also drive logic outside it, such as the idle check
# spine_busy behind the replay logic and the data multiplexers' select, so
# the walk would stop at them. Each one gets a copy for the stage (same
# master and inputs, name ending in _stage) that takes over the stage's
# loads. A gate whose load is the original of a copy is copied as well, so
# that the whole cone belongs to the stage.
set copied [dict create]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $pulled {
    if {[dict exists $copied $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set shared [spine_ported [$iterm getNet]]
      foreach load [spine_loads [$iterm getNet]] {
        if {![spine_side $load] || [dict exists $copied [[$load getInst] getName]]} {
          set shared 1
        }
      }
      if {$shared} {
        dict set copied $name $inst
        set changed 1
        break
      }
    }
  }
}

set copies [dict create]
set copy_nets [dict create]
dict for {name inst} $copied {
  set copy_name "[string trimright $name _]_stage"
  if {[$block findInst $copy_name] ne "NULL"} {
    utl::error FLW 981 "Spine stage: $copy_name exists"
  }
  set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
  $copy setPlacementStatus PLACED
  dict set copies $name $copy
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net_name "[string trimright [[$iterm getNet] getName] _]_stage"
      if {[$block findNet $net_name] ne "NULL"} {
        utl::error FLW 982 "Spine stage: $net_name exists"
      }
      set net [odb::dbNet_create $block $net_name]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      dict set copy_nets "$name/[[$iterm getMTerm] getName]" $net
    }
  }
}

dict for {name inst} $copied {
  set copy [dict get $copies $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver [spine_driver $net]
    if {$driver ne "NULL"} {
      set key "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      if {[dict exists $copy_nets $key]} {
        set net [dict get $copy_nets $key]
      }
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
}

proc spine_prune {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [spine_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      spine_prune $output
      if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }
  }
}

set cone_gates {}
dict for {name inst} $pulled {
  if {[dict exists $copies $name]} {
    dict unset spine_insts $name
    set inst [dict get $copies $name]
    dict set spine_insts [$inst getName] $inst
  }
  lappend cone_gates $inst
}
dict for {name inst} $copied {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [dict get $copy_nets "$name/[[$iterm getMTerm] getName]"]
    foreach load [spine_loads [$iterm getNet]] {
      if {[spine_side $load]} {
        $load disconnect
        $load connect $net
      }
    }
    spine_prune [$iterm getNet]
  }
}

# PLACEMENT BUFFERS
# The placer's buffers on the stage's inputs and outputs and inside the cone
# were built for the old places. Every buffer whose loads all belong to the
# stage is removed, and the resize step buffers the new wires.
proc spine_buffers {net} {
  set complete [expr {![llength [$net getBTerms]]}]
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[spine_buffer $inst]} {
      lassign [spine_buffers [[$inst findITerm Y] getNet]] below more
      if {$below} {
        lappend found [$inst getName]
      }
      lappend found {*}$more
      set complete [expr {$complete && $below}]
    } elseif {![spine_side $iterm]} {
      set complete 0
    }
  }
  return [list $complete $found]
}

proc spine_root {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [spine_buffer [$driver getInst]]} {
    return [spine_root [[[$driver getInst] findITerm A] getNet]]
  }
  return $net
}

set members [concat $registers $control [lmap pair $inverters {lindex $pair 0}] $cone_gates]
set rejoined 0
foreach inst $members {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [set root [spine_root $net]] eq $net} {
      continue
    }
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [spine_side $driver] && ![lindex [spine_buffers $root] 0]} {
      $iterm disconnect
      $iterm connect $root
      spine_prune $root
      incr rejoined
    }
  }
}

set buffers {}
foreach inst $members {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend buffers {*}[lindex [spine_buffers [$iterm getNet]] 1]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" \
                && (![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] eq "D")} {
      lappend buffers {*}[lindex [spine_buffers [spine_root [$iterm getNet]]] 1]
    }
  }
}
set buffers [lsort -unique $buffers]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# PLACES
# The registers fill HAZEBROUCK_STAGE_PER_ROW sites a row, every other cell
# width, with the control registers in the middle rows and each output
# inverter in the gap beside its register. The clock gates go to the middle
# of the control registers, and each cone gate to the middle of its loads.
# Detailed placement legalizes.
set rows [lsort -integer -unique -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] [$row getOrient]
}]]
set per_row $::env(HAZEBROUCK_STAGE_PER_ROW)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set registers [lsort -command $by_name $registers]
set half [expr {[llength $registers] / 2}]
set stage [concat [lrange $registers 0 [expr {$half - 1}]] [lsort -command $by_name $control] \
  [lrange $registers $half end]]
set width [[[lindex $control 0] getMaster] getWidth]
set stage_x [expr {max(round($sum / $pins) - $per_row * $width, $east_edge + [ord::microns_to_dbu 2.0])}]
set stage_x [expr {[$core xMin] + $site_width * (($stage_x - [$core xMin]) / $site_width)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_row [lsearch -exact -index 0 -sorted -integer -bisect $rows $middle]
set first_row [expr {$middle_row + ([llength $stage] / $per_row) / 2}]

set k 0
foreach inst $stage {
  lassign [lindex $rows [expr {$first_row - $k / $per_row}]] y orient
  $inst setOrient $orient
  $inst setLocation [expr {$stage_x + 2 * ($k % $per_row) * $width}] $y
  incr k
}
foreach pair $inverters {
  lassign $pair inverter inst
  lassign [$inst getLocation] x y
  $inverter setOrient [$inst getOrient]
  $inverter setLocation [expr {$x + $width}] $y
}

proc spine_place {inst x y rows} {
  lassign [lindex $rows [lsearch -exact -index 0 -sorted -integer -bisect $rows $y]] row_y orient
  $inst setOrient $orient
  $inst setLocation $x $row_y
}

set x_sum 0
set y_sum 0
foreach inst $control {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set centre_x [expr {$x_sum / [llength $control]}]
set centre_y [expr {$y_sum / [llength $control]}]
set placed [dict create]
foreach inst [concat $stage [lmap pair $inverters {lindex $pair 0}] $gates] {
  dict set placed [$inst getName] 1
}
foreach inst $gates {
  spine_place $inst $centre_x $centre_y $rows
}
foreach inst $cone_gates {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [spine_loads [$iterm getNet]] {
      if {[dict exists $placed [[$load getInst] getName]]} {
        lassign [[$load getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
      }
    }
  }
  if {$count} {
    spine_place $inst [expr {$x_sum / $count}] [expr {$y_sum / $count}] $rows
  } else {
    spine_place $inst $centre_x $centre_y $rows
  }
  dict set placed [$inst getName] 1
}

# NEW WIRES
# The slices' and register files' Liberty views give their pins no slew
# limit, so repair_design leaves a wire that ends on them unbuffered, however
# long. Every net of the stage is repaired here against the resizer's own
# wire length limit, one net at a time.
estimate_parasitics -placement
set nets [dict create]
foreach inst [concat $stage [lmap pair $inverters {lindex $pair 0}] $cone_gates] {
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      dict set nets [$net getName] 1
    } elseif {[$iterm isInputSignal] && (![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] eq "D")} {
      dict set nets [[spine_root $net] getName] 1
    }
  }
}
set max_length [rsz::find_max_wire_length]
set before [llength [$block getInsts]]
foreach id {34 36 37 39 55} {
  suppress_message RSZ $id
}
foreach name [dict keys $nets] {
  if {[set net [get_nets -quiet $name]] eq ""} {
    utl::error FLW 983 "Spine stage: net $name not found"
  }
  rsz::repair_net_cmd $net $max_length 0.0 0.0
}
foreach id {34 36 37 39 55} {
  unsuppress_message RSZ $id
}

puts [format "Spine stage: %d registers to %d rows from (%.2f, %.2f) at the mean x of %d %s pins, %d output inverters" \
  [llength $stage] [expr {($k + $per_row - 1) / $per_row}] [ord::dbu_to_microns $stage_x] \
  [ord::dbu_to_microns [lindex $rows $first_row 0]] $pins $::env(HAZEBROUCK_SPINE_PINS) [llength $inverters]]
puts [format "Spine stage: %d cone gates pulled, %d of them copied, %d pins taken off shared buffers, %d placement buffers removed, %d buffers on %d nets added" \
  [dict size $pulled] [dict size $copied] $rejoined [llength $buffers] [expr {[llength [$block getInsts]] - $before}] [dict size $nets]]
