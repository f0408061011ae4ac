if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(HAZEBROUCK_ODB)
}
set block [ord::get_db_block]

# The specification's limit on the share of SLVT cells
set limit 32.0

# CELLS BY THRESHOLD VOLTAGE
# Taps, fillers and decaps carry no logic and would dilute the share, so
# only the logic cells are counted.
set counts [dict create SL 0 L 0 R 0]
set physical 0
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
puts [format "Logic cells %d: SLVT %d, LVT %d, RVT %d; %d physical cells not counted" \
  $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R] $physical]

# VERDICT
set problems {}
if {[llength $unknown]} {
  lappend problems "[llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]"
}
if {$unplaced} {
  lappend problems "$unplaced cells are not placed, so this is not a placed database"
}
if {$cells == 0} {
  lappend problems "no logic cells in [$block getName]"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  if {$share > $limit} {
    lappend problems [format "SLVT share %.2f%% is over %.0f%%" $share $limit]
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL slvt: $problem"
  }
  exit 1
}
puts [format "PASS slvt: %.2f%% of %d logic cells (limit %.0f%%)" $share $cells $limit]
