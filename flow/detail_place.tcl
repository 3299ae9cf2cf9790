set stage detail_place
set out $::env(BUILD_DIR)

read_db $out/resized.odb
source flow/libraries.tcl
set_dont_use $::env(DONT_USE)
read_sdc $::env(SDC_FUNC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

set block [ord::get_db_block]
source flow/hold_space.tcl
source flow/channels.tcl
detailed_placement_outside_channels
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect
write_db $out/placed.odb
source flow/report.tcl
