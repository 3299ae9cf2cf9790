add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps over the strips, and M7 straps that are the block's supply pins and land
# on the slices' M6 pins. Vias from M6 to M7 are spread to the deck's cut spacing.
define_pdn_grid -name core -voltage_domains Core -pins $::env(GRID_TOP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(GRID_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(GRID_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# the write-data buffer and descriptor table take their M4 supply pins up to the M5 straps
define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeregfile_64x64 \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

# Slices join from the M7 straps down to their M6 pins. The core grid's M6 stripes stop short of the slices' east
# and west edges by the halo: with none, the vias under a VSS M7 strap that straddles the east edge started the
# east strip's M6 VSS stripes 0.104 um outside the slices, and the slices' M6 line-bus pins beside those stripes
# could only be left at the edge by vias down to M5 and M4, against the slices' obstructions (283 of run R34's 388
# router violations, trial T9). With 0.25 um they start at least 0.32 um out, every shape still connected (trial
# T10).
define_pdn_grid -name slice -voltage_domains Core -macro -cells rqc_slice -halo $::env(SLICE_GRID_HALO)
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
