set stage global_route
set out $::env(BUILD_DIR)

read_db $out/cts.odb
source flow/corners.tcl
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
source flow/constraints.tcl
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# capacity held back on each layer
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $out/reports
file mkdir $reports

# The repairs run in the router's incremental mode, which routes their new and moved cells on the other nets'
# fixed routes. With GLOBAL_ROUTE_REROUTE = full the incremental route is cut short, overflow allowed, and the
# whole level is then routed again. At the top the incremental route after the first repair's 1,514 new
# buffers ended with congestion (GRT-0116, run R36), where a whole route of the same level clears its overflow
# in 13 extra iterations in under 8 minutes (trial T13); with these whole routes the top's stage ended with no
# overflow (run R37).
proc reroute_start {} {
  global_route -start_incremental
}
proc reroute_end {args} {
  if {$::env(GLOBAL_ROUTE_REROUTE) eq "full"} {
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
    global_route {*}$args
  } else {
    global_route -end_incremental {*}$args
  }
}
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed wires, then the moved cells' nets again. A level that sets GLOBAL_ROUTE_REPAIR = hold mends hold
# alone. With hold_last, hold is mended after the slew rounds, since a slew repair that follows hold repair gives
# much of its delay back (run C13, at the tree stage: hold from +10.0 ps to -32.8 ps). At the top the whole repair
# takes about 50 minutes on 12 threads (run R32).
set repair $::env(GLOBAL_ROUTE_REPAIR)
source flow/hold_repair.tcl
if {$repair eq "hold"} {
  reroute_start
  repair_hold $::env(GLOBAL_ROUTE_HOLD_MARGIN)
  source flow/channels.tcl
  detailed_placement_outside_channels
  check_placement -verbose
  reroute_end -congestion_report_file $reports/global_route_repair_congestion.rpt
} elseif {$repair eq "hold_last" || $repair} {
  reroute_start
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PCT)
  if {$repair ne "hold_last"} {
    repair_hold $::env(HOLD_MARGIN)
  }
  # timing repair resizes and loads nets after the slew repair, so slew is repaired once more
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  source flow/port_buffers.tcl
  source flow/channels.tcl
  buffer_ports_reaching_logic
  check_port_buffers
  detailed_placement_outside_channels
  check_placement -verbose
  reroute_end -congestion_report_file $reports/global_route_repair_congestion.rpt

  # Nets that the repairs made were estimated from placement until now: on their routed wires a few drivers
  # can still be over the slew limit, so slew is repaired on the routed wires until none is, three rounds at most.
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set violations [sta::max_slew_violation_count]
    utl::report "slew repair round $round: $violations pins over the slew limit on routed wires"
    if {$violations == 0} break
    reroute_start
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    detailed_placement_outside_channels
    reroute_end
  }

  if {$repair eq "hold_last"} {
    estimate_parasitics -global_routing
    reroute_start
    repair_hold $::env(GLOBAL_ROUTE_HOLD_MARGIN)
    detailed_placement_outside_channels
    check_placement -verbose
    reroute_end
  }
}

# The kit has no antenna rules, so the check finds nothing here, but it is kept for the nets into the macros.
if {[check_antennas -report_file $reports/global_route_antennas.txt]} {
  repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
  check_placement -verbose
}

estimate_parasitics -global_routing
write_db $out/global_route.odb
source flow/report.tcl
source flow/corner_report.tcl
