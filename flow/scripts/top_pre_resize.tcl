set block [ord::get_db_block]
set core [$block getCoreArea]

# SECOND BROADCAST STAGE
# The t4 registers drive the input pins of every slice, so global placement
# left them beside the t3 registers at the west end, where only the t3 wires
# pulled them, and the east column was 600 um away. They are moved to the
# middle of the spine, at the mean x of all the slices' in_data pins, so
# that each broadcast stage spans about half the spine. They are not fixed
# there for global placement, because that drew the host logic after them.
# The placer's buffers on their inputs and outputs were built for the old
# place and are removed. The rows are filled every other cell width, and
# detailed placement legalizes.
proc stage_buffers {net downstream} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  if {$downstream} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found [$inst getName] {*}[stage_buffers [[$inst findITerm Y] getNet] 1]
      }
    }
  } elseif {[set driver [$net getFirstOutput]] ne "NULL" && [llength [$net getITerms]] == 2} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[stage_buffers [[$inst findITerm A] getNet] 0]
    }
  }
  return $found
}

set sum 0.0
set pins 0
set stage {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdf_slice"} {
    foreach iterm [$inst getITerms] {
      if {[string match in_data* [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        set sum [expr {$sum + $x}]
        incr pins
      }
    }
  } elseif {[string match t4_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend stage $inst
  }
}
set stage [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stage]
set rows [lsort -integer -unique -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] [$row getOrient]
}]]
set per_row $::env(HAZEBROUCK_STAGE_PER_ROW)
set width [[[lindex $stage 0] getMaster] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stage_x [expr {round($sum / $pins) - $per_row * $width}]
set stage_x [expr {[$core xMin] + $site_width * (($stage_x - [$core xMin]) / $site_width)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set first_row [expr {[lsearch -exact -index 0 -sorted -integer -bisect $rows $middle] \
  + ([llength $stage] / $per_row) / 2}]
set buffers {}
foreach inst $stage {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend buffers {*}[stage_buffers [$iterm getNet] 1]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend buffers {*}[stage_buffers [$iterm getNet] 0]
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

set k 0
foreach inst $stage {
  lassign [lindex $rows [expr {$first_row - $k / $per_row}]] y orient
  $inst setOrient $orient
  $inst setLocation [expr {$stage_x + 2 * ($k % $per_row) * $width}] $y
  incr k
}
puts [format "Moved %d t4 registers to %d rows from (%.2f, %.2f), at the mean x of %d in_data pins, %d placement buffers removed" \
  [llength $stage] [expr {($k + $per_row - 1) / $per_row}] [ord::dbu_to_microns $stage_x] \
  [ord::dbu_to_microns [lindex $rows $first_row 0]] $pins [llength $buffers]]

# RESPONSE REGISTERS TOWARD THEIR PORTS
# The output delay leaves the registers behind the host_rsp ports about
# 350 ps for clock-to-Q and the wire, but global placement put them near the
# middle of the spine, at the wire-length optimum between the ports and the
# return selects. Each register is traced back from its own port through
# buffers and inverters and moved toward the port's y at the west edge. Its
# inverters on the way to the port go with it. The placer's buffers on both
# sides are removed, except the one that drives the port, which is moved to
# the edge where global placement left it beside the register (u2 had 50 of
# them 80 um in).
#
# Note that the path into a data register is not short either. The east
# column's merge gate is 740 um from the port, and on u2's placement the
# select copy, its fan-out and the merge took 640 ps of the cycle up to the
# last merge gate. With every register 10 um from the edge, the outputs had
# 190 ps of slack after detailed placement and the D pins -274 ps. Half way
# to their D drivers the outputs had 15 ps and the D pins -45 ps, as before
# the move.
proc port_register {bterm} {
  set net [$bterm getNet]
  set gates {}
  set port_buffer ""
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm D] ne "NULL"} {
      return [list $inst $gates $port_buffer]
    }
    if {[string match INV* [$master getName]]} {
      lappend gates $inst
    } elseif {![string match BUF* [$master getName]]} {
      break
    } elseif {$net eq [$bterm getNet]} {
      set port_buffer $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

if {[env_var_exists_and_non_empty HAZEBROUCK_RESPONSE_PORTS]} {
  set response {}
  set unregistered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $::env(HAZEBROUCK_RESPONSE_PORTS) [$bterm getName]]} {
      continue
    }
    set found [port_register $bterm]
    if {![llength $found]} {
      incr unregistered
      continue
    }
    lassign $found inst gates port_buffer
    lassign [$bterm getFirstPinLocation] found x y
    if {![dict exists $response [$inst getName]]} {
      dict set response [$inst getName] [list $inst $gates $y $port_buffer]
    }
  }
  if {![dict size $response]} {
    utl::error FLW 977 "No register drives the $::env(HAZEBROUCK_RESPONSE_PORTS) ports"
  }

  set buffers {}
  dict for {name entry} $response {
    lassign $entry inst gates
    foreach driver [list $inst {*}$gates] {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend buffers {*}[stage_buffers [$iterm getNet] 1]
        }
      }
    }
    lappend buffers {*}[stage_buffers [[$inst findITerm D] getNet] 0]
  }
  set buffers [lmap name [lsort -unique $buffers] {
    if {[llength [[[[$block findInst $name] findITerm Y] getNet] getBTerms]]} {
      continue
    }
    set name
  }]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  # Place of each register
  # A register stands HAZEBROUCK_RESPONSE_SHARE of the way from the west
  # edge to its D driver. For the data registers that is the last merge gate
  # in the spine, and the control registers, whose logic is at the west end,
  # stay near the edge. Each takes a free slot two cell widths wide in the
  # row nearest its port, or in the next rows that reach that x.
  set width 0
  foreach entry [dict values $response] {
    set width [expr {max($width, [[[lindex $entry 0] getMaster] getWidth])}]
  }
  set slot_width [expr {2 * $width}]
  set response_x [expr {[$core xMin] + $site_width * \
    round([ord::microns_to_dbu $::env(HAZEBROUCK_RESPONSE_INSET)] / double($site_width))}]
  set share $::env(HAZEBROUCK_RESPONSE_SHARE)
  set per_row $::env(HAZEBROUCK_RESPONSE_PER_ROW)
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $segments]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set placed {}
  dict for {name entry} $response {
    lassign $entry inst gates port_y port_buffer
    set target $response_x
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found driver_x driver_y
      set target [expr {max($target, [$core xMin] + round($share * ($driver_x - [$core xMin])))}]
    }
    set target [expr {$response_x + $slot_width * (($target - $response_x) / $slot_width)}]
    lappend placed [list $inst $gates $port_y $port_buffer $target]
  }

  set used {}
  set moved 0
  set inverters 0
  set port_buffers 0
  set shift 0
  set far_x 0
  foreach entry [lsort -real -index 2 $placed] {
    lassign $entry inst gates port_y port_buffer target
    set first [expr {max(0, [lsearch -exact -sorted -integer -bisect $row_ys [expr {$port_y - $row_height / 2}]])}]
    set spot {}
    for {set step 0} {$step < 2 * [llength $row_ys] && ![llength $spot]} {incr step} {
      set index [expr {$step % 2 ? $first - ($step + 1) / 2 : $first + $step / 2}]
      if {$index < 0 || $index >= [llength $row_ys]} {
        continue
      }
      set y [lindex $row_ys $index]
      for {set k 0} {$k < $per_row && ![llength $spot]} {incr k} {
        set x [expr {$target + $k * $slot_width}]
        if {[dict exists $used "$y $x"]} {
          continue
        }
        foreach segment [dict get $segments $y] {
          lassign $segment x_min x_max orient
          if {$x >= $x_min && $x + $slot_width <= $x_max} {
            set spot [list $x $y $orient]
            break
          }
        }
      }
    }
    if {![llength $spot]} {
      utl::error FLW 978 "No row has room for [$inst getName]"
    }
    lassign $spot x y orient
    dict set used "$y $x" 1
    lassign [$inst getLocation] old_x old_y
    set shift [expr {max($shift, abs($old_x - $x) + abs($old_y - $y))}]
    set far_x [expr {max($far_x, $x)}]
    # The orientation goes first, since setLocation places the origin and a
    # flipped cell set the other way round lands in the row below
    $inst setOrient $orient
    $inst setLocation $x $y
    set gate_x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach gate $gates {
      $gate setOrient $orient
      $gate setLocation $gate_x $y
      incr gate_x [[$gate getMaster] getWidth]
      incr inverters
    }
    if {$port_buffer ne "" && [lindex [$port_buffer getLocation] 0] > $response_x} {
      $port_buffer setOrient $orient
      $port_buffer setLocation [$core xMin] $y
      incr port_buffers
    }
    incr moved
  }
  puts [format "Moved %d response registers and %d inverters to x = %.2f to %.2f (largest move %.1f um) and %d port buffers to the edge, %d placement buffers removed, %d %s ports not driven from a register" \
    $moved $inverters [ord::dbu_to_microns $response_x] [ord::dbu_to_microns $far_x] \
    [ord::dbu_to_microns $shift] $port_buffers [llength $buffers] $unregistered \
    $::env(HAZEBROUCK_RESPONSE_PORTS)]
}

# LAST GATES BESIDE THEIR REGISTERS
# Global placement puts a register's last gates at the wire-length optimum
# of their inputs. The media port 0 request registers waited on AND3 gates
# that stood beside the header entries, 160 um west of them, and the port's
# ready went there and back in one media cycle. The gates up to
# HAZEBROUCK_PULL_DEPTH back that feed nothing but the register are moved
# onto it, and the placer's buffers between them are taken out. The resize
# step then buffers their inputs and detailed placement legalizes.
proc feeding_gates {iterm depth} {
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL" || [llength [$net getBTerms]]} {
    return {{} {}}
  }
  set driver [$net getFirstOutput]
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads > 1} {
    return {{} {}}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isFixed]} {
    return {{} {}}
  }
  if {[string match BUF* [$master getName]]} {
    lassign [feeding_gates [$inst findITerm A] $depth] gates buffers
    return [list $gates [linsert $buffers 0 [$inst getName]]]
  }
  set gates [list $inst]
  set buffers {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lassign [feeding_gates $input [expr {$depth - 1}]] more more_buffers
      lappend gates {*}$more
      lappend buffers {*}$more_buffers
    }
  }
  return [list $gates $buffers]
}

foreach pattern $::env(HAZEBROUCK_PULLED_REGISTERS) {
  set moved 0
  set registers 0
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [set data [$inst findITerm D]] eq "NULL"} {
      continue
    }
    lassign [feeding_gates $data $::env(HAZEBROUCK_PULL_DEPTH)] gates more
    lassign [$inst getLocation] x y
    foreach gate $gates {
      $gate setLocation $x $y
    }
    incr moved [llength $gates]
    incr registers
    lappend buffers {*}$more
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "$pattern: $moved gates moved onto $registers registers, [llength $buffers] placement buffers removed"
}

source $::env(HAZEBROUCK_HOOKS)/top_spine_stage.tcl
