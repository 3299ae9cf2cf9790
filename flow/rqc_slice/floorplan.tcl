# placed area estimate
set cell_area 0.0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline holds the placed area at the target utilization. Placed cells came to 1.04 times the scan netlist's
# area on the first placed run (taps, ties and repair buffers), and a fixed CORE_WIDTH overrides the estimate.
# Height is half the width, in whole row pairs.
if {$::env(CORE_WIDTH) ne ""} {
  set width $::env(CORE_WIDTH)
} else {
  set core_area [expr {($cell_area * $::env(PLACED_AREA_GROWTH) + $macro_area) / ($::env(UTILIZATION) / 100.0)}]
  set width [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
}
set width [expr {ceil($width / (2 * $site_width)) * 2 * $site_width}]
set height [expr {ceil($width * $::env(ASPECT_RATIO) / (2 * $row_height)) * 2 * $row_height}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(MAKE_TRACKS)
utl::report [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $width $height $cell_area $macro_area]

# Staging macros in one row flush with the north edge, as four facing pairs. Each pair takes a quarter of the
# width: the low-field macro is mirrored so that its pins face east into the bank channel, the high-field
# macro keeps its pins west, and neighbouring pairs stand back to back. place_macro moves a macro onto the
# M4 track grid, so it is asked one track lower to keep it inside the core.
set pitch [expr {$width / 4.0}]
set row_y [expr {$margin + $height}]
foreach {low_pattern high_pattern} $::env(BANK_MACROS) {
  set bank [expr {[lsearch $::env(BANK_MACROS) $low_pattern] / 2}]
  set pair_x [expr {$margin + $bank * $pitch}]
  foreach pattern [list $low_pattern $high_pattern] orientation {MY R0} {
    set inst [lsearch -inline -glob [lmap macro $macros {$macro getName}] $pattern]
    if {$inst eq ""} {
      utl::error FLW 1 "No staging macro matches $pattern"
    }
    set master [[$block findInst $inst] getMaster]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$orientation eq "MY" ? $pair_x : $pair_x + $pitch - $macro_width}]
    set y [expr {$row_y - $macro_height - $::env(MACRO_SNAP)}]
    place_macro -macro_name $inst -location [list $x $y] -orientation $orientation
  }
}
set band_top [expr {$row_y - $macro_height - $::env(MACRO_HALO)}]

# Pins: record bus and slice control on the west edge below the macro row, the line bus on the east edge, and
# scan at the south end of the west edge in chain order, facing the top's scan ports below its west strip.
set die_height [expr {$height + 2 * $margin}]
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names core_clk -region [format "left:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

set scan [list scan_en]
for {set chain 0} {[llength [get_ports -quiet "scan_in\[$chain\]"]]} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_top [expr {$margin + $::env(SCAN_PIN_SPAN)}]
set_io_pin_constraint -pin_names $scan -region [format "left:%.3f-%.3f" $margin $scan_top]
set_io_pin_constraint -group -order -pin_names $scan

set west {}
foreach pattern {rst_n rec_valid* rec_port* rec_queue* rec_credit written_port0* written_port1* flush_req flush_done
    restart_valid restart_queue* busy rec_data*} {
  foreach port [get_ports $pattern] {
    lappend west [get_name $port]
  }
}
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr {$scan_top + 1}] $band_top]

set east {}
foreach pattern {line_available line_grant line_valid line_queue* line_field* line_count* line_data*} {
  foreach port [get_ports $pattern] {
    lappend east [get_name $port]
  }
}
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $margin $band_top]

# Two tracks apart, so that each pin has a free track beside it for the top router's access (run R20 left its
# violations at these edges with the pins one track apart).
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks -corner_avoidance 2
