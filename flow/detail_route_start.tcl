# The first iterations of detailed routing, as a stage of their own, saved in a database with their violation
# report. flow/detail_route.tcl can read that database, but a router started on it kept every violation through
# two more iterations (run R18), so no level sets ROUTE_START_END_ITERATION now.
set out $::env(BUILD_DIR)

read_db $out/global_route.odb

set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -output_drc $reports/detail_route_start_drc.rpt -output_maze $out/logs/detail_route_start_maze.log \
  -droute_end_iter $::env(ROUTE_START_END_ITERATION) -verbose 1
write_db $out/detail_route_start.odb
