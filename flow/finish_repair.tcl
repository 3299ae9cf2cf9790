set stage finish_repair
set out $::env(BUILD_DIR)

# The kit's cells of one function and drive share their outline and pins in all three threshold voltages, so
# a swap between them changes no wire. The routed level is repaired here by such swaps alone, on the wires that
# the finish stage extracted, and is not routed again.
read_db $out/final.odb
source flow/corners.tcl
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
source flow/constraints.tcl
# The repair re-estimates the nets of each cell that it changes, so placement estimates are made first and the
# extracted wires are read over them. A swap also marks its nets for global routing, which crashed with no
# incremental route open (GlobalRouter::addDirtyNet). One is opened and never closed, since no net is routed.
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -start_incremental
estimate_parasitics -placement
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/final.spef
  }
}
read_extracted
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc report_slack {label} {
  utl::report [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "routed"

# setup by faster cells
repair_timing -setup -sequence vt_swap -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp
report_slack "after setup swaps"

# Hold by slower cells: on each failing hold path, the data cell with the most setup slack at its output takes
# the next slower threshold voltage, as long as that slack stays above the margin that the slower cell can cost.
set slower {SL L L R}
set hold_setup_margin 25.0
set swapped 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} break
  # Every path is read before any slack is asked for, since a timing update leaves the paths stale.
  set candidates {}
  foreach end $ends {
    set cells {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $inst ref_name] -> base vt]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isSequential] || [$db_inst isDoNotTouch]} continue
      lappend cells [list $pin $inst $base[dict get $slower $vt]]
    }
    lappend candidates $cells
  }
  set swaps {}
  foreach cells $candidates {
    set best ""
    set best_slack $hold_setup_margin
    foreach candidate $cells {
      lassign $candidate pin inst cell
      set slack [sta::time_sta_ui [get_property $pin slack_max]]
      if {$slack > $best_slack} {
        set best_slack $slack
        set best [list $inst $cell]
      }
    }
    if {$best ne ""} {
      dict set swaps {*}$best
    }
  }
  dict for {inst cell} $swaps {
    replace_cell $inst $cell
  }
  set changed [dict size $swaps]
  incr swapped $changed
  if {!$changed} break
}
utl::report "hold: $swapped cells given a slower threshold voltage"
report_slack "after hold swaps"

# every change is a threshold voltage
set count 0
foreach inst [$block getInsts] {
  set was [dict get $masters [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$was eq $now} continue
  if {[regsub {_(L|R|SL)$} $was {} ] ne [regsub {_(L|R|SL)$} $now {}]} {
    utl::error FLW 70 "[$inst getName] changed from $was to $now"
  }
  incr count
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 71 "the repair changed the instance count"
}
utl::report "threshold voltage swaps: $count"

# the swaps change no wire, so every net is timed on its extracted wires again
read_extracted
report_slack "on the extracted wires"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
source flow/report.tcl
source flow/corner_report.tcl
set summary [open $out/${stage}_summary.txt a]
puts $summary "threshold_voltage_swaps $count"
close $summary
