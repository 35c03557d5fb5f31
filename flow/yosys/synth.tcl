# Synthesis of one level

yosys -import
package require json

set level $::env(LEVEL)
set out $::env(SYNTH_OUT)
set lib_dir $::env(SYNTH_LIB)
file mkdir $out

# Map to LVT at the slow corner. The flow swaps paths that need it to SLVT later.
set cell_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib]]
set macro_libs [lsort [glob $lib_dir/fake*.lib]]

# Flops map to DFFHQNx1 alone, whose scan twin is SDFHx1. DFFHQx4 has none.
# The rest follows the platform's list, which bars the small xp cells for congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the level's RTL as its design file lists it
set design_file [open $::env(SYNTH_DESIGN)]
set design [json::json2dict [read $design_file]]
close $design_file
set slang_args [list --top $level --ignore-assertions -j 1]
if {$level eq "basenji_lme"} {
  lappend slang_args --blackboxed-module lme_lane --blackboxed-module lme_fitter
}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach setting $::env(SYNTH_PARAMS) {
    lappend slang_args -G $setting
  }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $level

# Strip the parameters that read_slang leaves on the partitions' instances,
# because OpenSTA can't read them on a black box
if {$level eq "basenji_lme"} {
  set blocks [tee -q -s result.string dump t:lme_lane t:lme_fitter]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $blocks] {
    setparam -unset $name t:lme_lane t:lme_fitter
  }
}

# Mark each register's own wire, so that its flops are named after it and not
# after the net of the module that reads it
yosys cd $level
foreach cell [tee -q -s result.string select -list t:\$*dff*] {
  if {[regexp {/\$driver\$(.*)$} $cell -> register]} {
    setattr -set register 1 w:$register
  }
}
yosys cd ..

# Keep the reset synchronizer and pipeline registers apart. Their logic is
# equal, but each drives its own region of the floorplan.
setattr -set keep 1 w:*_reset_sync.* w:*_reset_pipe.* %u %ci1 t:\$*dff %i

# Keep the unregistered merge stage's output, so that its OR stays in channel 2.
# Merged with the next stage, the OR would read lane 2's output bus from
# channel 2 and send it back across lane 2.
if {$level eq "basenji_lme"} {
  setattr -set keep 1 w:merge2_data w:merge2_valid w:merge2_last
}

# Elaborate and optimize
# Adders stay as yosys gates with a Kogge-Stone carry, so that ABC maps them for delay.
# The kit's FAx1 and HAxp5 made 8x8 multipliers too slow for the period.
synth -top $level -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops
dfflibmap {*}$liberty_args {*}$dont_use_args
opt_clean
setundef -zero

# Map logic for delay
# The target leaves the period less the uncertainty, the flop overhead and about 200 ps for wires and derates.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D 700 -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write
tee -o $out/1_synth.check check -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/1_synth.stat stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
