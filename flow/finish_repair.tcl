# Run again after the closing ECO under a stage name of its own (REPAIR_STAGE).
set stage [expr {[info exists ::env(REPAIR_STAGE)] ? $::env(REPAIR_STAGE) : "finish_repair"}]
set out $::env(BUILD_DIR)

# The kit's cells of one function and drive share their outline and pins in all three threshold voltages, so
# a swap between them changes no wire. The routed level is repaired here by such swaps alone, on the wires that
# the finish stage extracted, and is not routed again.
read_db $out/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
# The B0 ECO repairs its routed level with its own limits as well (eco/level.mk).
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/final.spef
  }
}
read_extracted
set block [ord::get_db_block]
set masters {}
set wired {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend wired $net }
}
proc report_slack {label} {
  utl::report [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "routed"

# The swaps are made in the database alone. OpenROAD's own repair opens an incremental global route for the
# cells that it changes, which on a routed database crashed or took the wires off their nets (490 nets in one
# trial). A swapped cell's nets lose their parasitics in the timer, so the extracted wires are read again after
# every pass.
proc swap {inst cell} {
  [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $cell]
}

# Data cells on the worst path of each failing endpoint, with the threshold voltage that each would take. Every
# path is read before any slack is asked for, since a timing update leaves the paths stale.
proc path_cells {check next {slack_max 0}} {
  set cells {}
  foreach end [find_timing_paths -path_delay $check -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $slack_max] {
    set path_cells {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $inst ref_name] -> base vt]} continue
      if {![dict exists $next $vt]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isSequential] || [$db_inst isDoNotTouch]} continue
      lappend path_cells [list $pin $inst $base[dict get $next $vt]]
    }
    lappend cells $path_cells
  }
  return $cells
}

# Setup: every cell of a path under the margin that keeps 10 ps of hold slack takes the next faster threshold
# voltage. The margin covers sign-off's own extraction, which read R42's worst setup path 4.1 ps slower than this
# stage's (sign-off run S27).
set faster {R L L SL}
set setup_margin [expr {[info exists ::env(FINISH_SETUP_MARGIN)] ? $::env(FINISH_SETUP_MARGIN) : 0}]
set setup_swaps 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set swaps {}
  foreach path_cells [path_cells max $faster $setup_margin] {
    foreach candidate $path_cells {
      lassign $candidate pin inst cell
      if {[sta::time_sta_ui [get_property $pin slack_min]] > 10.0} {
        dict set swaps $inst $cell
      }
    }
  }
  if {![dict size $swaps]} break
  dict for {inst cell} $swaps { swap $inst $cell }
  incr setup_swaps [dict size $swaps]
  read_extracted
  report_slack "setup pass $pass, [dict size $swaps] faster cells"
}

# Hold: on each failing path, the cell with the most setup slack at its output, at least the 25 ps that a slower
# cell can cost, takes the next slower threshold voltage.
set slower {SL L L R}
set hold_swaps 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set swaps {}
  foreach path_cells [path_cells min $slower] {
    set best ""
    set best_slack 25.0
    foreach candidate $path_cells {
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
  if {![dict size $swaps]} break
  dict for {inst cell} $swaps { swap $inst $cell }
  incr hold_swaps [dict size $swaps]
  read_extracted
  report_slack "hold pass $pass, [dict size $swaps] slower cells"
}

# every change is a threshold voltage, and every routed net keeps its wire
set vt_swaps 0
foreach inst [$block getInsts] {
  set was [dict get $masters [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$was eq $now} continue
  if {[regsub {_(L|R|SL)$} $was {}] ne [regsub {_(L|R|SL)$} $now {}]} {
    utl::error FLW 70 "[$inst getName] changed from $was to $now"
  }
  incr vt_swaps
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 71 "the repair changed the instance count"
}
set unwired [lmap net $wired {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unwired]} {
  utl::error FLW 72 "[llength $unwired] nets lost their wires, such as [lrange $unwired 0 4]"
}
utl::report "threshold voltage swaps: $setup_swaps faster, $hold_swaps slower, $vt_swaps cells changed"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
source flow/report.tcl
source flow/corner_report.tcl
set summary [open $out/${stage}_summary.txt a]
puts $summary "threshold_voltage_swaps $vt_swaps"
close $summary
