set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage,
# keeping its name. Both hold IQN = !D with the scan enable low. Flops with
# an asynchronous reset have no scan twin and stay as they are, and so do the
# instances under HAZEBROUCK_SCAN_EXCLUDE.
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set exclude {}
if {[info exists ::env(HAZEBROUCK_SCAN_EXCLUDE)]} {
  set exclude $::env(HAZEBROUCK_SCAN_EXCLUDE)
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
  $scan_flop setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $kept left off the chains"
