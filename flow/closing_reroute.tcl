set stage closing_reroute
set out $::env(BUILD_DIR)
set reports $out/reports
source flow/eco_steps.tcl

# The closing ECO routes its changed nets on every other wire held FIXED, and the router cannot move a held wire
# that stands in a new one's way: R43's route ended with 137 violations after iteration 10, 49 of them against
# the supply rails. Each round here takes the wires off every signal net named in the last violations, held
# ones too, and routes them again on the rest.
read_db $out/final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) [string map {CORNER slow} $::env(MACRO_LIBS)]] {
  read_liberty $lib
}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
remove_fillers

# signal nets named by a router violation report, and its violation count
proc violation_nets {report} {
  set block [ord::get_db_block]
  set fh [open $report]
  set text [read $fh]
  close $fh
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net NULL
    foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {\\ {}} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} break
    }
    if {$net eq "NULL"} {
      utl::error FLW 110 "$report names the net $name, which the database does not hold"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
  return [list [regexp -all -line {^\s*violation type:} $text] [dict values $nets]]
}

set report $reports/closing_eco_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 111 "no router violation report $report"
}
lassign [violation_nets $report] violations nets
utl::report "closing route: $violations violations on [llength $nets] signal nets"
for {set round 1} {$violations > 0 && $round <= $::env(CLOSING_REROUTE_ROUNDS)} {incr round} {
  if {![llength $nets]} {
    utl::error FLW 112 "$violations router violations name no signal net"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $reports/closing_reroute_congestion_$round.rpt -allow_congestion \
    -congestion_iterations 10
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    encode_wire_type $net FIXED
    lappend held $net
  }
  set report $reports/closing_reroute_drc_$round.rpt
  file delete $report
  eco_detailed_route $reports/closing_reroute_$round $report {}
  foreach net $held {
    if {[$net getWire] ne "NULL"} {
      encode_wire_type $net ROUTED
    }
  }
  if {[file exists $report]} {
    lassign [violation_nets $report] violations nets
  } else {
    set violations 0
    set nets {}
  }
  utl::report "reroute round $round: [llength $held] wires held, $violations violations left"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
set summary [open $out/${stage}_summary.txt w]
puts $summary "router_violations $violations"
close $summary
