set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster $::env(HAZEBROUCK_DELAY_BUFFER)]

source $::env(HAZEBROUCK_HOOKS)/top_clock_procs.tcl

# SLICE REGISTERS
# The slice view carries its own tree as the earliest and latest register
# behind its clock pin. A view written before the slice's tree has the
# whole unbuffered clock net there instead, and the top cannot be balanced
# against it.
set view [open $::env(HAZEBROUCK_SLICE_VIEW)]
set text [read $view]
close $view
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  utl::error FLW 971 "The slice view $::env(HAZEBROUCK_SLICE_VIEW) is not in ps"
}
foreach side {min max} {
  if {![regexp "${side}_clock_tree_path;\\s*cell_rise\\s*\\(scalar\\)\\s*.\\s*values\\s*\\(\\s*\"(\[-0-9.eE\]+)\"" $text -> value]} {
    utl::error FLW 972 "The slice view has no $side clock tree path"
  }
  set internal($side) $value
}
if {$internal(min) <= 0.0 || $internal(max) > 1000.0} {
  utl::error FLW 973 "The slice view has no clock tree (clock tree paths $internal(min) to $internal(max) ps): write it from 4_cts or later"
}

# REGISTER FILES ON CLK
# Hung on the nearest register leaf, the clk pins of media port 1's register
# files stood 150 um from that leaf at the east end and came 180 ps after the
# middle of its tap, which then set the target of every slice leg. The clk
# pins of the files above the spine and of those below it get a tap each
# instead, fed like the other taps, from the end region's feed where they
# stand in one. The procedures and end feeds are the tree hook's, which ran
# earlier in this session.
# On u2 the north tap drove its eight 25 fF pins over up to 69 um from the
# west side of the files and reached them from 533.9 to 612.4 ps, so each pin
# now gets a buffer of its own beside it (HAZEBROUCK_SRAM_CLOCK_BUFFER), fed
# from the tap, as the media clock pins are.
proc clock_root {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set core [$block getCoreArea]
set core_middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set feeds {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_top(\d+)_buffer$} [$inst getName] -> index]} {
    lassign [$inst getLocation] x y
    lappend feeds [list $index [ord::dbu_to_microns $x] [[$inst findITerm Y] getNet]]
  }
}
set kept_pins {}
set file_groups {}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name flop_names
  set flop [$block findInst [lindex $flop_names 0]]
  if {$flop eq "NULL" || [clock_root [[$flop findITerm CLK] getNet]] ne "clk"} {
    lappend kept_pins $entry
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [iterm_xy $iterm] x y
  dict lappend file_groups [expr {$y > $core_middle ? "north" : "south"}] [list $iterm $x $y]
}
set ::detached_clock_pins $kept_pins

dict for {half pins} $file_groups {
  set tap_x [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] - 2.0}]
  set tap_y [expr {([tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]] + \
    [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]) / 2.0}]
  lassign [lindex [lsort -real -index 0 [lmap feed $feeds {
    list [expr {abs([lindex $feed 1] - $tap_x)}] {*}$feed
  }]] 0] distance column feed_x feed
  set side [expr {$tap_x < $feed_x ? "west" : "east"}]
  set name clk_tap${column}_${side}_files_$half
  lassign $::slice_columns_span slices_west slices_east
  set end [expr {$tap_x > $slices_east ? "east" : "west"}]
  if {($tap_x < $slices_west || $tap_x > $slices_east) && [dict exists $::end_feeds $end]} {
    lassign [dict get $::end_feeds $end] feed feed_x
  }
  set step $::env(HAZEBROUCK_TRUNK_STEP)
  set spans [expr {int(ceil((abs($tap_x - $feed_x) + abs($tap_y - $core_middle)) / $step))}]
  if {$spans > 1} {
    set last_x [expr {$feed_x + ($tap_x - $feed_x) * ($spans - 1) / $spans}]
    set last_y [expr {$core_middle + ($tap_y - $core_middle) * ($spans - 1) / $spans}]
    foreach buffer [repeater_line clk_feed[string range $name 7 end]_ [$db findMaster $::env(HAZEBROUCK_TRUNK_BUFFER)] \
        $feed_x $core_middle $last_x $last_y $feed $step] {
      set feed [[$buffer findITerm Y] getNet]
    }
  }
  set tap_net [clock_net $name]
  clock_buffer ${name}_buffer [$db findMaster $::env(HAZEBROUCK_TRUNK_BUFFER)] $tap_x $tap_y $feed $tap_net
  set pin_master [$db findMaster $::env(HAZEBROUCK_SRAM_CLOCK_BUFFER)]
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    set pin_name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set pin_net [clock_net $pin_name]
    clock_buffer ${pin_name}_buffer $pin_master [expr {$pin_x - 2.0}] $pin_y $tap_net $pin_net
    $iterm connect $pin_net
  }
  puts [format "Tap %s: %d register file clock pins at (%.1f, %.1f), %d spans from the feed" \
    $name [llength $pins] $tap_x $tap_y $spans]
}

# The other macro clock pins go back on the tree before the balance, which
# then counts them with the registers of their tap. Hung after it, they came
# up to 60 ps behind those registers and set the insertion.
source $::env(HAZEBROUCK_HOOKS)/sram_clock_pins.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# COLUMN BALANCE
# The middle column's branch has almost no wire, so its slices would be
# clocked first. The branch buffer and then the slice buffer of each column
# take the size that brings its slice pins closest to the latest column.
proc column_arrival {buffer} {
  set late 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set late [expr {max($late, [get_property [sta_pin $iterm] arrival_max_rise])}]
    }
  }
  return $late
}
set columns {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_branch(\d+)_buffer$} [$inst getName] -> index]} {
    lappend columns [list $inst [$block findInst clk_slices${index}_buffer]]
  }
}
set latest_column 0.0
foreach column $columns {
  set latest_column [expr {max($latest_column, [column_arrival [lindex $column 1]])}]
}
foreach column $columns {
  lassign $column branch slices
  foreach buffer [list $branch $slices] {
    set best [$buffer getMaster]
    set best_gap [expr {abs($latest_column - [column_arrival $slices])}]
    if {$best_gap <= 2.0} {
      continue
    }
    foreach size $::env(HAZEBROUCK_BRANCH_SIZES) {
      $buffer swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set gap [expr {abs($latest_column - [column_arrival $slices])}]
      if {$gap < $best_gap} {
        set best [$buffer getMaster]
        set best_gap $gap
      }
    }
    $buffer swapMaster $best
    estimate_parasitics -placement
  }
  puts [format "Column %s: %s and %s, slice pins at %.1f ps" [$branch getName] [[$branch getMaster] getName] \
    [[$slices getMaster] getName] [column_arrival $slices]]
}

# The tree hook names its slice buffers clk_slicesN_buffer and its taps
# clk_tapN_SIDE_CLASS_buffer
set slice_pins {}
set slice_buffers {}
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "cdf_slice"} {
    lappend slice_pins [$inst findITerm clk]
  } elseif {[string match clk_slices*_buffer $name]} {
    lappend slice_buffers $inst
  } elseif {[string match clk_tap*_buffer $name]} {
    lappend taps $inst
  }
}

# TAP BALANCE
# The top's registers are balanced to the middle of the slices' registers:
# the middle of each tap's earliest and latest register is brought to it.
# Each tap whose registers arrive early gets delay buffers ahead of it, as
# many as its gap needs, measured again after each round. A tap whose latest
# register comes after the slices' latest register gets the slices' legs
# delayed by the difference instead. On u3 the middle of media port 1's
# stage-gate tree stood 31 ps after the target but its latest register only
# 2 ps after the slices' latest, and delaying the legs to the middle put every
# slice 43 ps later than needed.
set tolerance 5.0
set unit 20.0
proc balance_target {} {
  upvar slice_pins slice_pins internal internal
  return [expr {[lindex [arrivals $slice_pins] 0] + ($internal(min) + $internal(max)) / 2.0}]
}
proc slice_latest {} {
  upvar slice_pins slice_pins internal internal
  return [expr {[lindex [arrivals $slice_pins] 0] + $internal(max)}]
}
foreach pin $slice_pins {
  puts [format "Slice pin %-28s %.1f ps" [[$pin getInst] getName] [get_property [sta_pin $pin] arrival_max_rise]]
}
set target [balance_target]
puts [format "Slice pins %.1f ps, slice registers %.1f to %.1f ps behind them, target %.1f ps, latest slice register %.1f ps" \
  [lindex [arrivals $slice_pins] 0] $internal(min) $internal(max) $target [slice_latest]]

set latest 0.0
set latest_tap ""
foreach buffer $taps {
  lassign [arrivals [clock_sinks [[$buffer findITerm Y] getNet]]] mean low high
  puts [format "Tap %-34s before the balance %.1f to %.1f ps" [$buffer getName] $low $high]
  if {$high > $latest} {
    set latest $high
    set latest_tap [format "%s (%.1f to %.1f ps)" [$buffer getName] $low $high]
  }
}
puts "Latest tap $latest_tap"
if {$latest > [slice_latest] + $tolerance} {
  set rounds 0
  while {$latest > [slice_latest] + $tolerance && $rounds < 10} {
    set count [expr {max(1, int(($latest - [slice_latest]) / $unit))}]
    set before [slice_latest]
    foreach buffer $slice_buffers {
      for {set k 0} {$k < $count} {incr k} {
        delay_ahead $buffer $delay_master
      }
    }
    estimate_parasitics -placement
    set unit [expr {max(5.0, ([slice_latest] - $before) / $count)}]
    incr rounds
  }
  set target [balance_target]
  puts [format "Slice legs delayed to a target of %.1f ps, latest slice register %.1f ps" $target [slice_latest]]
}

foreach buffer $taps {
  set name [$buffer getName]
  set sinks [clock_sinks [[$buffer findITerm Y] getNet]]
  lassign [arrivals $sinks] mean low high
  set first [list $mean $low $high]
  set middle [expr {($low + $high) / 2.0}]
  set added 0
  set rounds 0
  while {$target - $middle > $tolerance && $rounds < 10} {
    set count [expr {max(1, int(($target - $middle) / $unit))}]
    for {set k 0} {$k < $count} {incr k} {
      delay_ahead $buffer $delay_master
    }
    estimate_parasitics -placement
    set before $middle
    lassign [arrivals $sinks] mean low high
    set middle [expr {($low + $high) / 2.0}]
    set unit [expr {max(5.0, ($middle - $before) / $count)}]
    incr added $count
    incr rounds
  }
  puts [format "Tap %-34s %5d sinks, %.1f ps (%.1f to %.1f) before, %.1f ps (%.1f to %.1f) after %d delay buffers" \
    $name [llength $sinks] {*}$first $mean $low $high $added]
}

# The media clock's sinks are brought within HAZEBROUCK_MEDIA_SKEW_TARGET
# of its latest one (media_clock_balance.tcl)
if {[info exists ::env(HAZEBROUCK_MEDIA_SKEW_TARGET)]} {
  source $::env(HAZEBROUCK_HOOKS)/media_clock_balance.tcl
  media_clock_balance $::env(HAZEBROUCK_MEDIA_SKEW_TARGET) $delay_master
}

source $::env(HAZEBROUCK_HOOKS)/post_cts.tcl
