set stage resize
set out $::env(BUILD_DIR)

read_db $out/global_place.odb
source flow/libraries.tcl
set_dont_use $::env(DONT_USE)
read_sdc $::env(SDC_FUNC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# The top's channel blockages, those that span a slice's width, turn soft, so that repair can put repeaters on
# the wires that cross the slice column while the placed logic stays where it is.
set block [ord::get_db_block]
set slice_spans {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(SLICE_CLOCK_MASTERS) [[$inst getMaster] getName]] >= 0} {
    lappend slice_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach span $slice_spans {
    if {[$box xMin] <= [lindex $span 0] && [$box xMax] >= [lindex $span 1]} {
      $blockage setSoft
      incr soft
      break
    }
  }
}
utl::report "$soft channel blockages made soft for repeaters"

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
