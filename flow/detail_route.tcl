set stage detail_route
set out $::env(BUILD_DIR)

# the globally routed database, or with ROUTE_START_END_ITERATION set the database of the first iterations
# (flow/detail_route_start.tcl), whose wires the router keeps but did not repair (run R18)
read_db $out/$::env(DETAIL_ROUTE_INPUT).odb

set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -output_drc $reports/detail_route_drc.rpt -output_maze $out/logs/detail_route_maze.log \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
write_db $out/detail_route.odb

set antennas [check_antennas -report_file $reports/detail_route_antennas.txt]
set violations 0
if {[file exists $reports/detail_route_drc.rpt]} {
  set fh [open $reports/detail_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
set summary [open $out/detail_route_summary.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
