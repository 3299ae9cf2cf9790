set stage resize
set out $::env(BUILD_DIR)

read_db $out/global_place.odb
source flow/libraries.tcl
set_dont_use $::env(DONT_USE)
read_sdc $::env(SDC_FUNC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# one tie cell a load, then slew, capacitance and fanout, then setup
repair_tie_fanout [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
source flow/port_buffers.tcl
buffer_ports_reaching_logic
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PCT)
buffer_ports_reaching_logic

report_worst_slack -max
report_tns
global_connect
write_db $out/resized.odb
