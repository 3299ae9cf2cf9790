# The top's clock trunk. Sourced by the clock tree stage ahead of the tree builder, with the macros' and
# slices' clock pins already off the clock net.
#
# The slice column blocks M1 to M6, so a tree built over the whole die crosses it with wires that cannot be
# routed there, and every register, slice pin and port path then shares only the clock port. Instead the
# port's clock climbs the west strip's east edge to the middle channel, where it splits: one root for the
# west strip's registers, one that crosses the channel to the east strip's registers, and later the
# slices' branches. Everything above the split is common to every register, so its derates cancel.

# a chain of buffers from a net along a path, one at most every spacing; returns the last buffer
proc clock_trunk_chain {name master net points spacing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer ""
  set stage 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} break
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil(double($length) / ($spacing * $dbu))))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
      set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
      set buffer [slice_clock_buffer ${name}_[incr stage] $master $net $x $y]
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $buffer
}

# moves the given loads onto a new root buffer at their centroid, driven from a net
proc clock_trunk_root {name master net loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set root [slice_clock_buffer $name $master $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set out [[$root findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  return $root
}

# builds the trunk and the two strip roots; returns the split buffer, whose output net feeds both
proc clock_trunk {clock_net slices} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set spacing $::env(CLOCK_TRUNK_SPACING)

  # the middle channel, between the second and third slice from the north
  set north [[$block findInst [lindex $slices 1]] getBBox]
  set south [[$block findInst [lindex $slices 2]] getBBox]
  set split_y [expr {([$north yMin] + [$south yMax]) / 2}]
  set column_west [$north xMin]
  set column_east [$north xMax]
  # the trunk's lane stands just west of the keep-out band beside the slices' pins
  set lane [expr {round(($::env(MACRO_HALO) + $::env(PIN_KEEPOUT) + 1.0) * $dbu)}]
  set split_x [expr {$column_west - $lane}]

  # sinks by strip
  set west {}
  set east {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {$x < $column_west} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }

  # up from the port along the west strip's east edge
  set port [lindex [$clock_net getBTerms] 0]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {[$box yMax] + 2 * $dbu}]
  set split [clock_trunk_chain clkbuf_trunk $master $clock_net \
    [list $port_x $port_y $split_x $port_y $split_x $split_y] $spacing]
  set split_net [[$split findITerm Y] getNet]

  clock_trunk_root clkbuf_trunk_west $master $split_net $west
  # The crossing is one wire from the split to the east strip's edge. A chain of buffers through the channel's
  # repeater rows, with the clock gates on roots of their own, made the registers later, not earlier (runs C9
  # and C10).
  set crossing [slice_clock_buffer clkbuf_trunk_east_edge $master $split_net \
    [expr {$column_east + $lane}] $split_y]
  clock_trunk_root clkbuf_trunk_east $master [[$crossing findITerm Y] getNet] $east
  utl::report [format "clock trunk: split at %.1f, %.1f um, %d west and %d east sinks" \
    [expr {double($split_x) / $dbu}] [expr {double($split_y) / $dbu}] [llength $west] [llength $east]]
  return $split
}
