# Outline from the slices: a west strip, the slice column with its channels and a channel below it for the
# slices' scan pins, and an east strip.
proc find_instance {pattern} {
  global block
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
  set found [lsearch -all -inline -glob $macros $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 2 "Pattern $pattern matches [llength $found] instances"
  }
  return [$block findInst [lindex $found 0]]
}
# place_macro moves a macro onto the track grid, which can lift it past the given top edge, so it is asked
# MACRO_SNAP lower
proc place_below {inst x top orientation} {
  global dbu
  lassign [size_um $inst] width height
  set y [expr {$top - $height - $::env(MACRO_SNAP)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return [expr {double([[$inst getBBox] yMin]) / $dbu}]
}
proc size_um {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set slices [lmap pattern $::env(SLICES) {find_instance $pattern}]
lassign [size_um [lindex $slices 0]] slice_width slice_height
set channel $::env(SLICE_CHANNEL)
set width [expr {$::env(WEST_STRIP) + $slice_width + $::env(EAST_STRIP)}]
set height [expr {$::env(SOUTH_CHANNEL) + 4 * $slice_height + 3 * $channel}]
set width [expr {ceil($width / (2 * $site_width)) * 2 * $site_width}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(MAKE_TRACKS)
utl::report [format "Core %.3f x %.3f um, slice %.3f x %.3f um" $width $height $slice_width $slice_height]

# slices stacked north to south, record pins facing the west strip and line pins facing the east strip
set slice_x [expr {$margin + $::env(WEST_STRIP)}]
set core_top [expr {$margin + $height}]
set top $core_top
foreach slice $slices {
  set top [expr {[place_below $slice $slice_x $top R0] - $channel + $::env(MACRO_SNAP)}]
}

# Write-data buffer as a column of eight macros in the east strip with pins facing west to the arbiter, and the
# descriptor table below it. The AXI registers sit between the column and the east edge.
set column_x [expr {$margin + $width - $::env(EAST_EDGE_GAP)}]
set top $core_top
set macro_spans {}
for {set macro 0} {$macro < 8} {incr macro} {
  set inst [find_instance [format $::env(WRITE_BUFFER_MACROS) $macro]]
  lassign [size_um $inst] macro_width macro_height
  set bottom [place_below $inst [expr {$column_x - $macro_width}] $top R0]
  lappend macro_spans [list $bottom [expr {$bottom + $macro_height}]]
  set top [expr {$bottom - $::env(MACRO_HALO)}]
}
set inst [find_instance $::env(DESCRIPTOR_MACRO)]
lassign [size_um $inst] macro_width macro_height
place_below $inst [expr {$column_x - $macro_width}] [expr {$top - $channel}] R0

# The channels between and below the slices keep their rows for repeaters only. A blockage keeps the global
# placer out of them, and the resize stage makes it soft before the first repair, so that buffers on the wires
# that cross the slice column can stand in the channels (flow/resize.tcl).
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set column_box [[lindex $slices 0] getBBox]
set channel_x0 [expr {[$column_box xMin] - $halo}]
set channel_x1 [expr {[$column_box xMax] + $halo}]
set below [[$block getCoreArea] yMin]
foreach slice [lreverse $slices] {
  set box [$slice getBBox]
  odb::dbBlockage_create $block $channel_x0 $below $channel_x1 [$box yMin]
  set below [$box yMax]
}

# A band beside each slice's west and east pins holds no cells, so that the wires into about 570 pins an edge
# can turn onto M3, M5 and M7 clear of cell pins. Those layers give about 64 vertical tracks a micron, and
# about half the wires turn, since each slice's registers in the strips stand level with its pins, so the band
# is about 570 / 64 / 2 = 4.5 um wide (PIN_KEEPOUT). The rows level with the pins are cut back to the bands
# rather than blocked, so that the end caps stand at the new row ends.
set keepout [expr {round($::env(PIN_KEEPOUT) * $dbu)}]
foreach slice $slices {
  set box [$slice getBBox]
  set pin_y0 [$box yMax]
  set pin_y1 [$box yMin]
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] -> x y
    set pin_y0 [expr {min($pin_y0, $y)}]
    set pin_y1 [expr {max($pin_y1, $y)}]
  }
  set cut_x0 [expr {[$box xMin] - $halo - $keepout}]
  set cut_x1 [expr {[$box xMax] + $halo + $keepout}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $pin_y0 - $halo || [$row_box yMin] >= $pin_y1 + $halo} continue
    if {[$row_box xMax] <= $cut_x0 || [$row_box xMin] >= $cut_x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($cut_x0 - [$row_box xMin]) / $step}]
    set east_x [expr {[$row_box xMin] + int(ceil(double($cut_x1 - [$row_box xMin]) / $step)) * $step}]
    set east_sites [expr {([$row_box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$row_box xMin] [$row_box yMin] $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east_x [$row_box yMin] $orient HORIZONTAL $east_sites $step
  }
}

# Pins: ingress on the west edge, AXI on the east edge, and on the south edge core_clk, core_rst_n and scan below
# the west strip and the register port below the east strip. Scan nets then reach the slices' scan pins through
# the west strip, where they can be buffered. The pins of the top's own chains move below their chain ends once
# the chains are stitched (flow/scan_ports.tcl).
set die_width [expr {$width + 2 * $margin}]
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
# The ingress pins gather at the middle of the west edge, so that the ingress registers, the skid buffers and the
# distributor stay within one cycle of each other and of every slice's record pins. Each port takes a half of the
# span of its own, port 0 the north one and port 1 the south one, as the placer puts their units: with the span
# shared, the pin placer mixed the two ports, and in R34 about 200 more port-to-register wires crossed the west
# strip at y = 226.5 um than at the mirror height, where 51 of the router's 58 west-strip violations stand
# (trial T11). A port's 544 pins need about 60 um of the half's 100 um at four tracks apart.
set die_height [expr {$height + 2 * $margin}]
set ingress_half [expr {$::env(INGRESS_PIN_SPAN) / 2.0}]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [ports {ingress0_*}] \
  -region [format "left:%.3f-%.3f" $middle [expr {$middle + $ingress_half}]]
set_io_pin_constraint -pin_names [ports {ingress1_*}] \
  -region [format "left:%.3f-%.3f" [expr {$middle - $ingress_half}] $middle]
# Each write-data macro holds 64 bits of the line, so its W data and strobe pins stand level with it and the
# read data crosses the strip without running along it. The AW and B channels go below the column.
set line_pins {}
for {set macro 0} {$macro < 8} {incr macro} {
  set names {}
  for {set bit [expr {64 * $macro}]} {$bit < 64 * ($macro + 1)} {incr bit} {
    lappend names "axi_wdata\[$bit\]"
  }
  for {set byte [expr {8 * $macro}]} {$byte < 8 * ($macro + 1)} {incr byte} {
    lappend names "axi_wstrb\[$byte\]"
  }
  lassign [lindex $macro_spans $macro] y0 y1
  set_io_pin_constraint -pin_names [ports $names] -region [format "right:%.3f-%.3f" $y0 $y1]
  lappend line_pins {*}$names
}
set other_axi [lmap name [ports {axi_*}] {expr {$name in $line_pins ? [continue] : $name}}]
lassign [lindex $macro_spans end] column_bottom
set_io_pin_constraint -pin_names $other_axi -region [format "right:%.3f-%.3f" $margin [expr {$column_bottom - 1}]]
set scan_end [expr {$margin + $::env(SCAN_PIN_SPAN)}]
set_io_pin_constraint -pin_names [ports {scan_*}] -region [format "bottom:%.3f-%.3f" $margin $scan_end]
set_io_pin_constraint -pin_names [ports {core_clk core_rst_n}] \
  -region [format "bottom:%.3f-%.3f" [expr {$scan_end + 2}] [expr {$margin + $::env(WEST_STRIP)}]]
set_io_pin_constraint -pin_names [ports {reg_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$slice_x + $slice_width}] [expr {$die_width - $margin}]]
# Four tracks apart: one track apart, the 1,088 ingress pins had all stood within 31 um next
# to their registers (run P13), and global routing overflowed there (run R10).
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -min_distance 4 -min_distance_in_tracks -corner_avoidance 2
