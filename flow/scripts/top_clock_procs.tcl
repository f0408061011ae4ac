# Procedures of the top's clock hooks (top_post_cts.tcl)

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins $name]
}

# Register and block clock pins below a net, through buffers, inverters and gates
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          set output [[$inst findITerm GCLK] getNet]
        } elseif {[$master isSequential] || [$master isBlock]} {
          lappend found $iterm
          continue
        } else {
          set output NULL
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              set output [$other getNet]
            }
          }
        }
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

# Mean, earliest and latest late arrival over pins, in ps
proc arrivals {iterms} {
  set sum 0.0
  set low ""
  set high ""
  foreach iterm $iterms {
    set late [get_property [sta_pin $iterm] arrival_max_rise]
    set sum [expr {$sum + $late}]
    set low [expr {$low eq "" ? $late : min($low, $late)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
  }
  return [list [expr {$sum / [llength $iterms]}] $low $high]
}

# One delay buffer ahead of a tree buffer or clock gate, placed beside it
proc delay_ahead {buffer master} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  if {$input eq "NULL"} {
    set input [$buffer findITerm CLK]
  }
  set feed [$input getNet]
  set count 0
  while {[$block findInst "[$buffer getName]_delay$count"] ne "NULL"} {
    incr count
  }
  set name "[$buffer getName]_delay$count"
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $master $name]
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$buffer getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
