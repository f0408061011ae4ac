set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [llength $problems]"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
  } else {
    puts "CHECK $name: clean"
  }
}

# DESIGN AND CONSTRAINTS
foreach lib $::env(HAZEBROUCK_LIBS) {
  read_liberty $lib
}
read_db $::env(HAZEBROUCK_ODB)
set block [ord::get_db_block]
read_sdc $::env(HAZEBROUCK_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register would read as unclocked. The enable is
# held at the scan flops instead, as sign-off times it.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
source $::env(HAZEBROUCK_HOOKS)/wire_rc.tcl
estimate_parasitics -placement

# TIMING SETUP
# Anything that check_setup reports (unconstrained endpoints, unclocked
# registers, missing delays, loops) fails the check.
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
verdict constraints [expr {$report eq "" ? {} : [split $report "\n"]}]

sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -group_path_count 100000
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)\s+\(unconstrained\)} $line -> endpoint] || [regexp {unconstrained} $line]} {
    lappend unconstrained [string trim $line]
  }
}
verdict unconstrained_endpoints $unconstrained

# MACRO LEGALITY
set core [$block getCoreArea]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend problems "$name is off the site and row grid"
  }
  if {[$inst getOrient] ni $::env(HAZEBROUCK_ORIENTATIONS)} {
    lappend problems "$name is in [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macro_legality $problems

# SUPPLY CONNECTIONS
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_connections $problems

# SLACK AT GLOBAL PLACEMENT
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 10

if {$failures} {
  puts "FAIL placed checks: $failures"
  exit 1
}
puts "PASS placed checks"
