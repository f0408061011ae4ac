# Detailed routing of the b6 slice left half of its violations on M2 and a
# quarter on M3, where global route had put 47% of their capacity against a
# fifth on M5 and M6. Taking more of M2 and M3 off the global router moves the
# long segments up and leaves the lower layers to pin access. The values are
# set here and not in FASTROUTE_TCL, which the placer also reads.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10

# Clock nets take the layers that the tree's wire estimate assumes. On u3 the
# global router put 88% of the clock nets' guide length on M1 to M4 (M2 to M4 have
# 20 to 46 ohm/um), and the routed tree came out 240 ps slower than its
# estimate on M6 and M7. HAZEBROUCK_CLOCK_ROUTING_LAYERS gives the clock range.
if {[info exists ::env(HAZEBROUCK_CLOCK_ROUTING_LAYERS)] && $::env(HAZEBROUCK_CLOCK_ROUTING_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(HAZEBROUCK_CLOCK_ROUTING_LAYERS)
}

# HAZEBROUCK_CLOCK_NDR = 0 takes the non-default rules of the tree hook and
# the tree builder off every net before the route
if {[info exists ::env(HAZEBROUCK_CLOCK_NDR)] && !$::env(HAZEBROUCK_CLOCK_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Non-default rules taken off $cleared nets"
}
