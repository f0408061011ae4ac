set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins leave the net here and are hung on
# the register tree once it is built, next to the registers they served.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(HAZEBROUCK_DETACH_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set flops {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set master [$other_inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && [$other_inst findITerm CLK] ne "NULL"} {
        lappend flops [$other_inst getName]
      }
    }
    lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $flops]
    $iterm disconnect
  }
}
puts "Detached [llength $::detached_clock_pins] macro clock pins before the tree"
