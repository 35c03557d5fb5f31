# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

read_db $build/2_1_floorplan.odb

# The flops of the netlist have no scan input, and scan_replace fails on this
# platform, so each one is rebuilt as SDFHx1 with its own name and nets.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![string match DFFHQN* $master_name]} {
    if {![string match ICG* $master_name]} {
      lappend unscanned "[$inst getName] $master_name"
    }
    continue
  }

  # Note the nets, then replace the instance
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

# Report
set report [open $build/2_2_scan.rpt w]
puts $report "Flops swapped to SDFHx1: $swapped"
puts $report "Sequential cells left unscanned: [llength $unscanned]"
foreach entry $unscanned {
  puts $report "  $entry"
}
close $report
puts "Swapped $swapped flops, left [llength $unscanned] unscanned."

write_db $build/2_2_scan.odb
