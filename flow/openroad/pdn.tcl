# Power grid

source [file join [file dirname [info script]] load.tcl]

read_db $build/2_2_scan.odb

# Connect every supply pin, cells and macros alike
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$grid_script

# Stop on a supply pin left open or a grid that does not reach its cells
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 40 "$open_pins supply pins are not connected."
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Report the grid's layers
set report [open $build/2_3_pdn.rpt w]
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  puts $report "$net shapes by layer: $layers"
}
close $report

write_db $build/2_3_pdn.odb
