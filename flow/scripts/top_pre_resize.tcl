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
  $inst setLocation [expr {$stage_x + 2 * ($k % $per_row) * $width}] $y
  $inst setOrient $orient
  incr k
}
puts [format "Moved %d t4 registers to %d rows from (%.2f, %.2f), at the mean x of %d in_data pins, %d placement buffers removed" \
  [llength $stage] [expr {($k + $per_row - 1) / $per_row}] [ord::dbu_to_microns $stage_x] \
  [ord::dbu_to_microns [lindex $rows $first_row 0]] $pins [llength $buffers]]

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
