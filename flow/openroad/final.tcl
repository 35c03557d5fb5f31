# Fill, extraction and hand-off views

source [file join [file dirname [info script]] load.tcl]

# Read the routed database, or the top's ECO database
read_db [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$build/5_2_route.odb"}]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Give every net that shares its name with an instance a suffix, because
# Verilog, DEF and SPEF readers keep instances and nets in one name space
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 90 "Renamed $renamed nets that shared an instance's name."

# Fill the rows, with decaps first, and join every new cell to the supplies.
# The RVT and SLVT fill goes beside the cells that the ECO swapped, whose
# implant differs.
set fill_masters {}
foreach flavour [concat L R [expr {"SLVT" in $eco_twin_flavours ? "SL" : ""}]] {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement
global_connect
write_db $build/6_final.odb

# Write the layout and the netlist without fill and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_def $build/6_final.def
write_verilog -remove_cells $physical_only $build/6_final.v

# Extract and time each corner with its own parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

set report [open $build/6_final.rpt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $report [format "Corner %s: setup worst slack %.1f ps, total %.1f ps; hold worst slack %.1f ps, total %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
set instances 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ni $physical_only} {
    incr instances
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts $report "Cells $instances, area [format %.1f $cell_area] um2"
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/6_final.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/6_final.timing.rpt
report_cell_usage -file $build/6_final.cells.rpt

# Draw the routed level
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_dir/picture.py $build/6_final.png $build/6_final.def {*}$lef_files >@ stdout
