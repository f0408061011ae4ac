set block [ord::get_db_block]

# The port that clocks a net, through clock gates and buffers
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CHAIN PLAN
# HAZEBROUCK_SCAN_CHAINS lists each clock with its number of chains, in the
# order of the scan ports from HAZEBROUCK_SCAN_FIRST on.
set first 0
if {[info exists ::env(HAZEBROUCK_SCAN_FIRST)]} {
  set first $::env(HAZEBROUCK_SCAN_FIRST)
}
set no_tail {}
if {[info exists ::env(HAZEBROUCK_SCAN_NO_TAIL)]} {
  set no_tail $::env(HAZEBROUCK_SCAN_NO_TAIL)
}
set plan $::env(HAZEBROUCK_SCAN_CHAINS)

# At the top the slices' chains come first, so the top's own chains take the
# last scan ports, however many slices there are
if {$first eq "last"} {
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr ports
    }
  }
  set first [expr {$ports - [tcl::mathop::+ {*}[dict values $plan]]}]
}
dict for {domain members} $flops {
  if {![dict exists $plan $domain]} {
    utl::error FLW 910 "Scan flops clocked from '$domain' have no chain in HAZEBROUCK_SCAN_CHAINS"
  }
}

set row_pitch 10.0
set port $first
dict for {domain count} $plan {
  set members {}
  if {[dict exists $flops $domain]} {
    set members [lsort -real -index 1 [dict get $flops $domain]]
  }
  set total [llength $members]

  for {set c 0} {$c < $count} {incr c; incr port} {
    # Each chain takes a vertical band of the domain's flops. It climbs the
    # band's western half and comes back down the eastern half, so both ends
    # lie near the scan ports on the south edge.
    set band [lrange $members [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {increasing decreasing} {
      set rows {}
      foreach flop $part {
        dict lappend rows [expr {int([lindex $flop 2] / $row_pitch)}] $flop
      }
      set turn 0
      foreach row [lsort -integer -$direction [dict keys $rows]] {
        set side [expr {$turn % 2 ? "decreasing" : "increasing"}]
        foreach flop [lsort -real -$side -index 1 [dict get $rows $row]] {
          lappend order [lindex $flop 0]
        }
        incr turn
      }
    }

    # A chain must not end on a synchronizer's first stage
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
      set tail [[lindex $order $k] getName]
      set allowed 1
      foreach pattern $no_tail {
        if {[string match $pattern $tail]} {
          set allowed 0
        }
      }
      if {$allowed} {
        break
      }
    }
    if {$k >= 0 && $k < [llength $order] - 1} {
      set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    }

    # Scan input: the port's net, or the output of its port buffer
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_port connect $previous
    }
    foreach iterm [$previous getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set previous [[$inst findITerm Y] getNet]
      }
    }

    foreach flop $order {
      set scan_pin [$flop findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # Scan output: take over the port's buffer input, or the port itself,
    # from the constant that the RTL ties it to
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set out_net [$out_port getNet]
    set taken 0
    if {$out_net ne "NULL" && [llength $order]} {
      foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          [$inst findITerm A] disconnect
          [$inst findITerm A] connect $previous
          set taken 1
        }
      }
    }
    if {!$taken && [llength $order]} {
      $out_port disconnect
      $out_port connect $previous
    }
    puts "Scan chain $port ($domain): [llength $order] flops"
  }
}

# PORT NAMES
# A tie left on a scan output's old net keeps the port's name, and the
# written netlist then drives the port from both the tie and the chain.
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set stale [$block findNet [$bterm getName]]
  if {$stale eq "NULL" || $stale eq [$bterm getNet] || [llength [$stale getBTerms]]} {
    continue
  }
  set ties {}
  foreach iterm [$stale getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {[llength $ties] == [llength [$stale getITerms]]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $stale
  } else {
    $stale rename "[$bterm getName]_constant"
  }
}
