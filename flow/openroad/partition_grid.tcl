# Partition power grid

# Rails on M1 and M2, straps on M5 that are also the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.588
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks, whose supply pins are M4 bars under the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $level_macros \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen
