# ECO swaps on the routed database

source [file join [file dirname [info script]] load.tcl]

read_db $build/5_2_route.odb
set block [ord::get_db_block]

# Swap each listed cell's master, which keeps its place, pins and wires
set swaps [open $build/5_3_eco.swaps]
set count 0
foreach line [split [string trim [read $swaps]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name twin
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 112 "Cannot swap $name to $twin."
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 113 "Swapped $count cells."

if {![design_is_routed]} {
  utl::error FLW 111 "The ECO left unrouted nets."
}
write_db $build/5_3_eco.odb
