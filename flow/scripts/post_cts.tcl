set block [ord::get_db_block]
if {[info exists ::env(HAZEBROUCK_SCAN_PORT_BUFFER)]} {
  source $::env(HAZEBROUCK_HOOKS)/scan_port_buffers.tcl
}

source $::env(HAZEBROUCK_HOOKS)/sram_clock_pins.tcl

# Tree buffers join the supply nets
global_connect

# TIMING AGAINST THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which is known
# only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(HAZEBROUCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED AND FREE REGISTERS
# With gates that have no tree of their own (HAZEBROUCK_GATE_MASTER), the
# tree builder balances the gates' clock pins with the free registers, so
# the gated registers come a gate delay later. Delay buffers ahead of the
# register tree's root bring the free registers' median to the gated one.
# A level that balances its gated registers by other means sets no
# HAZEBROUCK_REGS_DELAY_BUFFER and skips this.
proc median_arrival {pins} {
  set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $values [expr {[llength $values] / 2}]]
}
if {[info exists ::env(HAZEBROUCK_GATE_MASTER)] && $::env(HAZEBROUCK_GATE_MASTER) ne ""
    && [info exists ::env(HAZEBROUCK_REGS_DELAY_BUFFER)]} {
  set regs_net [$block findNet clk_regs]
  if {$regs_net eq "NULL" || [$regs_net getFirstOutput] eq "NULL"} {
    utl::error FLW 931 "The tree builder left no driven register net clk_regs"
  }
  set regs_root [[$regs_net getFirstOutput] getInst]
  set gated_pins {}
  set free_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    set pin [get_pins "[$inst getName]/CLK"]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gated_pins $pin
    } else {
      lappend free_pins $pin
    }
  }
  set delay_master [[ord::get_db] findMaster $::env(HAZEBROUCK_REGS_DELAY_BUFFER)]
  set gap [expr {[median_arrival $gated_pins] - [median_arrival $free_pins]}]
  puts [format "Gated registers %.1f ps after the free ones at the median" $gap]
  for {set added 0} {$added < 8 && $gap > 0.0} {incr added} {
    set input [$regs_root findITerm A]
    set feed [$input getNet]
    set name "clkbuf_regs_delay$added"
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set delay [odb::dbInst_create $block $delay_master $name]
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    lassign [$regs_root getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set new_gap [expr {[median_arrival $gated_pins] - [median_arrival $free_pins]}]
    puts [format "Gated registers %.1f ps after the free ones at the median" $new_gap]
    if {abs($new_gap) >= abs($gap)} {
      # The last buffer overshot, so it comes out again
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set gap $new_gap
  }
  puts "Register tree root delayed by $added buffers"
  detailed_placement
  estimate_parasitics -placement
}

# The chains are reordered by the leaves' arrival, then the changed scan
# nets are estimated again
source $::env(HAZEBROUCK_HOOKS)/scan_reorder.tcl
estimate_parasitics -placement

# Setup repair is capped, because at this size it takes about a second an
# iteration on paths that need RTL changes. Hold repair then runs to the end
# at both corners.
# The clock-gate copies made before the tree load their enable nets, which
# the placement stage's repair never saw
repair_design_helper
# A level whose repair works on many endpoints that need RTL changes may
# repair only the worst HAZEBROUCK_REPAIR_TNS_PERCENT of them after the tree
if {[info exists ::env(HAZEBROUCK_REPAIR_TNS_PERCENT)]} {
  set ::env(TNS_END_PERCENT) $::env(HAZEBROUCK_REPAIR_TNS_PERCENT)
}
repair_timing_helper -setup -max_iterations $::env(HAZEBROUCK_CTS_SETUP_ITERATIONS)
repair_timing_helper -hold
detailed_placement
global_connect
check_placement -verbose
source $::env(HAZEBROUCK_HOOKS)/net_names.tcl

# REPAIRED TIMING
# The stage's own metrics are taken before this hook, so the repaired
# figures are printed here.
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
