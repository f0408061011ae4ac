set level $::env(HAZEBROUCK_LEVEL)
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(HAZEBROUCK_ODB)
}
set block [ord::get_db_block]

set failures 0
proc verdict {name problems {figure ""}} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [join [lrange $problems 0 9] {; }]"
  } else {
    puts "CHECK $name: ok $figure"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# FLOW SETTINGS
set settings {}
set config [open $::env(HAZEBROUCK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Targets of each level: signal layers, supply pin layer, aspect ratio and
# the orientations that keep macro pins on track
if {$level eq "slice"} {
  set top_layer M6
  set supply_layer M6
  set aspect 1.5
  set orientations {R0 MY}
} else {
  set top_layer M7
  set supply_layer M9
  set aspect 2.0
  set orientations {R0 MX MY}
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# ROUTING LAYERS
set problems {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} expected [list M2 $top_layer] {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    lappend problems "$name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $expected"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          lappend problems "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict "layer" $problems "(signals M2-$top_layer, supply pins $supply_layer)"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
# The slice is sized for its starting utilization. The top's outline
# follows the slices, so its utilization is only reported.
set problems {}
if {[dict exists $settings HAZEBROUCK_UTILIZATION]} {
  set target [dict get $settings HAZEBROUCK_UTILIZATION]
  if {abs($utilization - $target) > 5.0} {
    lappend problems [format "%.1f%% against %.0f%%" $utilization $target]
  }
}
verdict "utilization" $problems [format "(%.1f%%)" $utilization]

set problems {}
set ratio [expr {$core_width / $core_height}]
if {abs($ratio / $aspect - 1.0) > 0.05} {
  lappend problems [format "core %.1f x %.1f um is %.2f:1, not %.1f:1" $core_width $core_height $ratio $aspect]
}
verdict "outline" $problems [format "(core %.2f x %.2f um)" $core_width $core_height]

# MACROS AND KEEP-OUTS
# No macro may turn its pins off the track grid, and no row or cell may come
# within the row halo of a macro.
set halo 2.0
if {[dict exists $settings MACRO_ROWS_HALO_X]} {
  set halo [expr {[dict get $settings MACRO_ROWS_HALO_X] - 0.01}]
}
set halo [ord::microns_to_dbu $halo]
set macros {}
set orientation_problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ni $orientations} {
      lappend orientation_problems "[$inst getName] in [$inst getOrient]"
    }
  }
}

set keepout_problems {}
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      lappend keepout_problems "row [$row getName] inside the halo of [$inst getName]"
      break
    }
  }
  set covered 0
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {![$blockage isSoft] && [$blocked xMin] <= $x0 && [$blocked yMin] <= $y0 && [$blocked xMax] >= $x1 && [$blocked yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend keepout_problems "no hard placement blockage covers the halo of [$inst getName]"
  }

  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    set cx [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
    set cy [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      incr intruders
    }
  }
}

# Global placement stops at an overflow of about 10%, so some cells still
# sit over the macro halos until legalisation moves them out (0.1% in the
# slice, 0.9% in the denser spine of the top). More than 2% of the cells
# there means the keep-outs are not working.
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
if {$intruders > 0.02 * $cells} {
  lappend keepout_problems "$intruders of $cells cells inside macro halos"
}

# The slice's pin edges: metadata facing east, ways facing their channel
if {$level eq "slice"} {
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set way_x {}
  foreach inst $macros {
    set name [$inst getName]
    set x [[$inst getBBox] xMin]
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && ![string match -nocase *meta* $name]} {
      lappend way_x $x
    }
    if {[string match -nocase *meta* $name] && ($x > $centre || [$inst getOrient] ne "MY")} {
      lappend orientation_problems "$name is not in the west column facing east"
    }
  }
  set columns [lsort -integer -unique $way_x]
  if {[llength $columns] != 2} {
    lappend orientation_problems "the ways stand in [llength $columns] columns, not 2"
  } else {
    foreach inst $macros {
      set x [[$inst getBBox] xMin]
      if {$x == [lindex $columns 0] && [$inst getOrient] ne "MY" || $x == [lindex $columns 1] && [$inst getOrient] ne "R0"} {
        lappend orientation_problems "[$inst getName] does not face the compare channel"
      }
    }
  }
} else {
  # Slices in a row leave plain channels no wider than HAZEBROUCK_CHANNEL
  set channel [ord::microns_to_dbu [dict get $settings HAZEBROUCK_CHANNEL]]
  set rows {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cdf_slice"} {
      dict lappend rows [[$inst getBBox] yMin] [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  dict for {y edges} $rows {
    set edges [lsort -integer -stride 2 -index 0 $edges]
    for {set i 2} {$i < [llength $edges]} {incr i 2} {
      set gap [expr {[lindex $edges $i] - [lindex $edges [expr {$i - 1}]]}]
      if {$gap > $channel} {
        lappend keepout_problems "a channel of [ord::dbu_to_microns $gap] um in the row at [ord::dbu_to_microns $y] um"
      }
    }
  }

  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "cdf_slice"} {
      continue
    }
    set north [expr {[[$inst getBBox] yMin] > $middle}]
    if {$north && [$inst getOrient] ne "R0" || !$north && [$inst getOrient] ne "MX"} {
      lappend orientation_problems "[$inst getName] in [$inst getOrient] in the [expr {$north ? {north} : {south}}] row"
    }
  }
}
verdict "orientation" $orientation_problems "([llength $macros] macros)"
verdict "keepout" $keepout_problems "($intruders cells over macro halos before legalisation)"

# PIN SIDES
set die [$block getDieArea]
set problems {}
set host_bottom ""
set test_top ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  }
  if {$level eq "slice"} {
    set expected south
  } elseif {[regexp {^(media|media_clk$|media_rst_n$)} $name]} {
    set expected east
  } else {
    set expected west
  }
  if {$side ne $expected} {
    lappend problems "$name on the [expr {$side eq {} ? {inside} : $side}] side, not $expected"
  }
  if {$level eq "top" && [string match host_* $name]} {
    set host_bottom [expr {$host_bottom eq "" ? [$box yMin] : min($host_bottom, [$box yMin])}]
  }
  if {$level eq "top" && [regexp {^(scan_|test_mode|tck|tms|tdi|tdo|trst_n)} $name]} {
    set test_top [expr {$test_top eq "" ? [$box yMax] : max($test_top, [$box yMax])}]
  }
}
if {$host_bottom ne "" && $test_top ne "" && $test_top > $host_bottom} {
  lappend problems "test pins reach above the lowest host pin"
}
verdict "side" $problems

# SCAN CHAINS
# Each chain runs from scan_in[i] through the scan inputs of its flops,
# possibly through port buffers, to scan_out[i]. Every scan flop is on
# exactly one chain, all of a chain's flops share one clock, the chains of a
# clock are balanced, and none ends on a synchronizer's first stage.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set plan [dict get $settings HAZEBROUCK_SCAN_CHAINS]
set first 0
if {[dict exists $settings HAZEBROUCK_SCAN_FIRST]} {
  set first [dict get $settings HAZEBROUCK_SCAN_FIRST]
}
if {$first eq "last"} {
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr ports
    }
  }
  set first [expr {$ports - [tcl::mathop::+ {*}[dict values $plan]]}]
}
set no_tail {*.stage1*}
if {[dict exists $settings HAZEBROUCK_SCAN_NO_TAIL]} {
  set no_tail [dict get $settings HAZEBROUCK_SCAN_NO_TAIL]
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr scan_flops [clock_port [[$inst findITerm CLK] getNet]]
  }
}

set problems {}
set on_chain {}
set limit [llength [$block getInsts]]
set port $first
set lengths {}
dict for {domain count} $plan {
  set domain_lengths {}
  for {set c 0} {$c < $count} {incr c; incr port} {
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      lappend problems "chain $port has no ports"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL" && $length <= $limit} {
      if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_out\[$port\]"] >= 0} {
        set reached 1
        break
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          if {[dict exists $on_chain [$inst getName]]} {
            lappend problems "[$inst getName] is on two chains"
          }
          dict set on_chain [$inst getName] $port
          if {[clock_port [[$inst findITerm CLK] getNet]] ne $domain} {
            lappend problems "[$inst getName] on chain $port is not clocked by $domain"
          }
          set last [$inst getName]
          incr length
          set next [[$inst findITerm QN] getNet]
          break
        }
        if {$pin eq "A" && [string match BUF* $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
    # A clock with no scan flops keeps its chain ports, and the output stays tied
    if {!$reached && [dict exists $scan_flops $domain]} {
      lappend problems "scan_in\[$port\] does not reach scan_out\[$port\]"
    }
    foreach pattern $no_tail {
      if {$last ne "" && [string match $pattern $last]} {
        lappend problems "chain $port ends on the synchronizer stage $last"
      }
    }
    lappend domain_lengths $length
    lappend lengths $length
  }
  if {[llength $domain_lengths] && [tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
    lappend problems "chains of $domain are unbalanced: $domain_lengths"
  }
}

set exclude {}
if {[dict exists $settings HAZEBROUCK_SCAN_EXCLUDE]} {
  set exclude [dict get $settings HAZEBROUCK_SCAN_EXCLUDE]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain $name]} {
    lappend problems "$name is on no chain"
  }
  if {[string match DFFHQN* $master]} {
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend problems "$name was not swapped for a scan flop"
    }
  }
}
verdict "chain" $problems "(lengths $lengths)"

if {$failures} {
  puts "FAIL check_floorplan: $failures"
  exit 1
}
puts "PASS check_floorplan"
