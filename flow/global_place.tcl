set stage global_place
set out $::env(BUILD_DIR)

read_db $out/pdn.odb
source flow/libraries.tcl
set_dont_use $::env(DONT_USE)
read_sdc $::env(SDC_FUNC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

set block [ord::get_db_block]
source flow/hold_space.tcl

# each port that meets logic gets its buffer now, so that the placer spreads the buffers beside their ports
source flow/port_buffers.tcl
buffer_ports_reaching_logic 0

# The top's strips never reach the routability target, and the inflation that follows spread the ingress and
# distributor loop over the whole strip height, so the top places for timing alone.
set modes -timing_driven
if {$::env(PLACE_ROUTABILITY)} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $out/global_place.odb
