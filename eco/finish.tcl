set out $::env(BUILD_DIR)
set reports $out/reports

# the last round's database, and the rounds that repaired and routed
set last 0
set routed 0
while {[file exists $out/eco_round_[expr {$last + 1}].txt]} {
  incr last
  set fh [open $out/eco_round_$last.txt]
  if {[string trim [read $fh]] eq "repaired"} { set routed $last }
  close $fh
}
if {!$last} {
  utl::error FLW 64 "no ECO round has run"
}
read_db $out/eco_round_$last.odb
source flow/corners.tcl
set_dont_use $::env(DONT_USE)
source $::env(RC_SETTINGS)
set ::clock_tree_built 1
source flow/constraints.tcl
read_sdc eco/b0.sdc
set block [ord::get_db_block]
set fh [open $out/eco_base_cells.txt]
set base_cells [read $fh]
close $fh

# The ECO's own hold buffers are named apart from A0's once routing is over, since the router looks cells up by the
# names they were made with (DRT-0297).
set hold_serial 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && ![dict exists $base_cells [$inst getName]]} {
    $inst rename hold_eco_[incr hold_serial]
  }
}

# fillers as in A0, then the hand-off files, written before extraction, which drops the router's patches
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
set stage eco_final
source flow/report.tcl
source flow/corner_report.tcl

set violations 0
if {$routed && [file exists $reports/eco_route_drc_$routed.rpt]} {
  set fh [open $reports/eco_route_drc_$routed.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
set summary [open $out/eco_final_summary.txt a]
puts $summary "rounds $last"
puts $summary "routed_rounds $routed"
puts $summary "router_violations $violations"
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $summary
