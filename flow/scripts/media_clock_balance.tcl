# MEDIA CLOCK BALANCE
# The tree builder balances the media clock's gated registers, its free
# registers and the register files' pin buffers coarsely. On g1e's tree
# (placement parasitics, slow corner) the registers behind the request
# gates' copies came at 227 ps, the free registers near 300 ps and the
# register files' read clocks at 387 ps: 142 ps of skew against the
# specification's 100 ps. Every cell that drives a net of media_clk sinks (a
# tree buffer, a gate copy or a register file's pin buffer) whose earliest
# sink comes more than HAZEBROUCK_MEDIA_SKEW_TARGET ps before the latest
# sink of the clock gets delay buffers ahead of it, and the arrivals are
# measured again after each round. A driver below another one that is
# delayed in the same round waits for the next round.
# Needs the procedures of top_clock_procs.tcl and the clocks propagated.
proc media_clock_drivers {sinks} {
  set groups {}
  foreach iterm $sinks {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $iterm
  }
  return $groups
}

# The clock input of a tree cell: A of a buffer, CLK of a gate
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# Names of the cells that drive the clock ahead of a cell, up to the port
proc clock_ancestors {inst} {
  set found {}
  set input [clock_input $inst]
  while {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend found [$inst getName]
    set input [clock_input $inst]
  }
  return $found
}

proc media_clock_balance {target master} {
  set block [ord::get_db_block]
  set port [$block findBTerm media_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 975 "No media_clk port net to balance"
  }
  set sinks [clock_sinks [$port getNet]]
  if {[llength $sinks] == 0} {
    utl::error FLW 976 "The media clock has no sinks"
  }
  set tolerance 5.0
  set unit 18.0
  set added 0
  estimate_parasitics -placement
  for {set round 0} {$round < 12} {incr round} {
    lassign [arrivals $sinks] mean low high
    puts [format "Media clock round %d: %d sinks, %.1f to %.1f ps (skew %.1f ps), %d delay buffers so far" \
      $round [llength $sinks] $low $high [expr {$high - $low}] $added]
    if {$high - $low <= $target + $tolerance} {
      break
    }
    set floor [expr {$high - $target}]
    set wanted {}
    dict for {name group} [media_clock_drivers $sinks] {
      lassign [arrivals $group] group_mean group_low group_high
      if {$floor - $group_low > $tolerance} {
        dict set wanted $name [expr {max(1, int(($floor - $group_low) / $unit))}]
      }
    }
    set changed 0
    dict for {name count} $wanted {
      set inst [$block findInst $name]
      set blocked 0
      foreach ancestor [clock_ancestors $inst] {
        if {[dict exists $wanted $ancestor]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      for {set k 0} {$k < $count} {incr k} {
        delay_ahead $inst $master
        incr added
      }
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  lassign [arrivals $sinks] mean low high
  puts [format "Media clock balanced: %.1f to %.1f ps (skew %.1f ps) after %d delay buffers" \
    $low $high [expr {$high - $low}] $added]
}
