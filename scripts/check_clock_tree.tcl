set mode $::env(SIGNOFF_MODE)
set corner $::env(HAZEBROUCK_CORNER)
set clock_names clk
if {[info exists ::env(HAZEBROUCK_CHECK_CLOCKS)] && $::env(HAZEBROUCK_CHECK_CLOCKS) ne ""} {
  set clock_names $::env(HAZEBROUCK_CHECK_CLOCKS)
}

# The specification's cap on insertion delay and on skew across the hierarchy, in ps
set insertion_limit 600.0
set skew_limit 100.0

# DESIGN
if {[llength [get_libs -quiet *]] == 0} {
  foreach lib $::env(HAZEBROUCK_LIBS) {
    read_liberty $lib
  }
}
set linked [expr {[llength [info commands ord::get_db_block]] && [ord::get_db_block] ne "NULL"}]
if {!$linked && [info exists ::env(HAZEBROUCK_ODB)]} {
  read_db $::env(HAZEBROUCK_ODB)
} elseif {!$linked} {
  foreach netlist $::env(HAZEBROUCK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(HAZEBROUCK_TOP)
}
read_sdc $::env(HAZEBROUCK_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode the gated registers would lose their clock. The enable is held
# at the scan flops instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

# PARASITICS
# HAZEBROUCK_SPEF holds pairs of instance path and file, with "-" for the top.
# Without it the wires of a placed database are estimated. The clocks are
# propagated first, because the estimate leaves the nets of an ideal clock
# without wires.
set_propagated_clock [all_clocks]
if {[info exists ::env(HAZEBROUCK_SPEF)] && $::env(HAZEBROUCK_SPEF) ne ""} {
  foreach {path spef} $::env(HAZEBROUCK_SPEF) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  set parasitics "extracted"
} elseif {[llength [info commands estimate_parasitics]] == 0} {
  puts "FAIL clock_tree: no SPEF is given, and this tool cannot estimate wires"
  exit 1
} elseif {[llength [info commands grt::have_routes]] && [grt::have_routes]} {
  # A globally routed database is judged on its own routes' layers
  source $::env(HAZEBROUCK_HOOKS)/wire_rc.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  source $::env(HAZEBROUCK_HOOKS)/wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Arrivals come in the user's time unit, which the first Liberty file sets
set picoseconds [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# HARDENED BLOCKS
# A block read from its view has its own tree behind the clock pin. The
# view gives its earliest and latest register (min and max_clock_tree_path,
# in ps), and both count on top of the pin's arrival.
set block_trees {}
foreach lib $::env(HAZEBROUCK_LIBS) {
  if {[file extension $lib] ne ".lib"} {
    continue
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {[string first _clock_tree_path $text] < 0} {
    continue
  }
  set tree {}
  foreach side {min max} {
    if {[regexp "${side}_clock_tree_path;\\s*cell_rise\\s*\\(scalar\\)\\s*.\\s*values\\s*\\(\\s*\"(\[-0-9.eE\]+)\"" $text -> value]} {
      lappend tree $value
    }
  }
  if {![regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell] || [llength $tree] != 2
      || ![regexp {time_unit\s*:\s*"1ps"} $text]} {
    puts "FAIL clock_tree: the clock tree paths in $lib cannot be read"
    exit 1
  }
  dict set block_trees $cell $tree
}

# A hardened block without its tree would count as one register at its pin
if {[info exists ::env(HAZEBROUCK_TREE_BLOCKS)]} {
  foreach cell $::env(HAZEBROUCK_TREE_BLOCKS) {
    if {![dict exists $block_trees $cell]} {
      puts "FAIL clock_tree: no view gives the clock tree of $cell"
      exit 1
    }
  }
}

# CLOCKS
# Each clock on which a neighbour exchanges data with the block is measured
# alone, from its own port
set problems {}
foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    lappend problems "the SDC defines no clock $clock_name"
    continue
  }

  # SINKS
  # Every register and macro clock pin of the clock, each with the latency
  # of a rising clock edge. The spread is taken on late arrivals alone, so
  # the derates count in the insertion delay but not in the skew.
  set sinks [all_registers -clock $clock_name -clock_pins]
  if {[llength $sinks] == 0} {
    lappend problems "no register is clocked by $clock_name"
    continue
  }

  # The port's net keeps the port's name in every netlist that the flow writes
  set root_net [get_nets -quiet $clock_name]
  if {[llength $root_net] == 0} {
    lappend problems "no net named $clock_name at the port"
    continue
  }
  set sink_names {}
  foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
  }
  set direct 0
  foreach pin [get_pins -quiet -of_objects $root_net -filter "direction == input"] {
    if {[dict exists $sink_names [get_full_name $pin]]} {
      incr direct
    }
  }
  if {$direct > 1} {
    lappend problems "the $clock_name port drives $direct register clock pins directly, so no tree is built"
    continue
  }

  set latest ""
  set earliest ""
  set groups {}
  set unclocked {}
  set blocks 0
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set late [expr {$late * $picoseconds}]
    set early [expr {$early * $picoseconds}]
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrivals [list [list $late $early]]
    if {[dict exists $block_trees $cell]} {
      lassign [dict get $block_trees $cell] first last
      set arrivals [list [list [expr {$late + $first}] [expr {$early + $first}]] \
                         [list [expr {$late + $last}] [expr {$early + $first}]]]
      incr blocks
    }

    # Group by the first level of the hierarchy
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![regexp {^([^/.]+)[/.]} $instance -> group]} {
      set group (top)
    }
    foreach pair $arrivals {
      lassign $pair late early
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
      if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late $name]
      }
      if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $late $late $early]
      }
      lassign [dict get $groups $group] count low high lowest
      dict set groups $group [list $count [expr {min($low, $late)}] [expr {max($high, $late)}] [expr {min($lowest, $early)}]]
    }
    dict set groups $group [lreplace [dict get $groups $group] 0 0 [expr {[lindex [dict get $groups $group] 0] + 1}]]
  }

  # REPORT
  puts "Clock $clock_name, mode $mode, corner $corner, parasitics $parasitics, [llength $sinks] sinks, $blocks of them blocks with their own tree"
  puts [format "%-28s %8s %10s %10s %10s" group sinks "late min" "late max" "early min"]
  dict for {group figures} $groups {
    lassign $figures count low high lowest
    puts [format "%-28s %8d %10.1f %10.1f %10.1f" $group $count $low $high $lowest]
  }

  if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] sinks have no arrival of $clock_name: [lrange $unclocked 0 4]"
  }
  if {$latest ne ""} {
    lassign $latest insertion late_pin
    lassign $earliest first early_pin
    set skew [expr {$insertion - $first}]
    if {$insertion > $insertion_limit} {
      lappend problems [format "%s insertion %.1f ps at %s is over %.0f ps" $clock_name $insertion $late_pin $insertion_limit]
    } else {
      puts [format "CHECK %s insertion: %.1f ps at %s (limit %.0f ps)" $clock_name $insertion $late_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend problems [format "%s skew %.1f ps between %s and %s is over %.0f ps" $clock_name $skew $late_pin $early_pin $skew_limit]
    } else {
      puts [format "CHECK %s skew: %.1f ps between %s and %s (limit %.0f ps)" $clock_name $skew $late_pin $early_pin $skew_limit]
    }
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL clock_tree $mode $corner: $problem"
  }
  exit 1
}
puts "PASS clock_tree $mode $corner: [join $clock_names {, }]"
