# Partition abstract

source [file join [file dirname [info script]] load.tcl]

read_db $build/6_final.odb

# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the SDC without it
set abstract_dir $build/abstract
set source_sdc [open $::env(SDC)]
set sdc_text [read $source_sdc]
close $source_sdc
set trimmed_sdc [open $abstract_dir/$level.nodrive.sdc w]
foreach line [split $sdc_text "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    puts $trimmed_sdc "# removed for the timing views: $line"
  } else {
    puts $trimmed_sdc $line
  }
}
close $trimmed_sdc
set ::clock_tree_built 1
read_constraints $abstract_dir/$level.nodrive.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

# One corner is loaded, so the view holds that corner alone
set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib
utl::info FLW 60 "Wrote the $corner timing view of $level."

# Mean clk arrival at the registers in ps, for the top's flat reference
set clock_file [open $abstract_dir/${level}_$corner.clock w]
puts $clock_file [format %.2f [mean_clock_arrival clk]]
close $clock_file

# Outline, pins and an obstruction over every layer the partition uses
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
  utl::info FLW 61 "Wrote the abstract of $level."
}
