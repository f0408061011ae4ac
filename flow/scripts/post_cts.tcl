set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each pin joins the leaf net of the nearest flop that shared its clock net
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name flop_names
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach flop_name $flop_names {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} {
      continue
    }
    lassign [[$flop findITerm CLK] getAvgXY] found fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "No register shares the clock of $inst_name/$pin_name"
  }
  $iterm connect [[$best findITerm CLK] getNet]
}

# Tree buffers join the supply nets
global_connect

# TIMING AGAINST THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which is known
# only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(HAZEBROUCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair is capped, because at this size it takes about a second an
# iteration on paths that need RTL changes. Hold repair then runs to the end
# at both corners.
repair_timing_helper -setup -max_iterations $::env(HAZEBROUCK_CTS_SETUP_ITERATIONS)
repair_timing_helper -hold
detailed_placement
global_connect
check_placement -verbose

# REPAIRED TIMING
# The stage's own metrics are taken before this hook, so the repaired
# figures are printed here.
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
