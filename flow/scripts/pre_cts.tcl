source $::env(HAZEBROUCK_HOOKS)/macro_clock_detach.tcl
source $::env(HAZEBROUCK_HOOKS)/clock_gate_split.tcl

# GATES WITHOUT A TREE
# Below a gate copy of 20 registers the tree builder put two BUFx12 levels,
# about 90 ps, which kept every gate that much ahead of the registers that
# launch its enable. Where HAZEBROUCK_GATE_MASTER is set, the copies are
# upsized to drive their registers directly and only the root net gets a
# tree; the gated registers then trail their gates by the gate's own delay,
# which the post-tree hook gives back to the free registers.
if {[info exists ::env(HAZEBROUCK_GATE_MASTER)] && $::env(HAZEBROUCK_GATE_MASTER) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(HAZEBROUCK_GATE_MASTER)]
  set upsized 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr upsized
    }
  }
  set clock_net [[$block findBTerm clk] getNet]
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [$clock_net getName]]
  puts "Gates without a tree: $upsized gates as $::env(HAZEBROUCK_GATE_MASTER), tree on [$clock_net getName] only"
}
