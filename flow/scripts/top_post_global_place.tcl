set block [ord::get_db_block]

# SELECT COPY FAN-OUT
# The return select copies were fixed for global placement only. The
# placer's repair then buffered their nets for slew alone, so that a copy
# drove 43 loads and a BUFx3 81 of them. Each copy gets a tree of its own
# instead: its merge gates are split into groups of at most
# HAZEBROUCK_SELECT_GROUP along the longer side, each behind a buffer at the
# middle of its group.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

proc fanout_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      set found [concat $found [fanout_buffers [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

set buffer_master [[ord::get_db] findMaster $::env(HAZEBROUCK_SELECT_BUFFER)]
foreach copy [$block getInsts] {
  if {![string match u_ret_merge.g_data_select*.u_copy [$copy getName]] || [$copy getPlacementStatus] ne "FIRM"} {
    continue
  }
  $copy setPlacementStatus PLACED
  set output ""
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  set buffers [fanout_buffers $output]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set group 0
  foreach part [split_loads $loads $::env(HAZEBROUCK_SELECT_GROUP)] {
    set sum_x 0
    set sum_y 0
    foreach load $part {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set name "[$copy getName]_fanout$group"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    foreach load $part {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    incr group
  }
  puts "[$copy getName]: [llength $buffers] placement buffers replaced by $group buffers for [llength $loads] loads"
}

source $::env(HAZEBROUCK_HOOKS)/post_global_place.tcl
