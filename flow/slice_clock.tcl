# The slices' clock branches at the top. Sourced by the clock tree stage after the register tree is built
# and balanced, with the slices' clock pins left out of that tree.
#
# Each slice has about 320 ps of its own tree behind its clock pin, so its pin is clocked that much before
# the top's registers: target = mean register arrival - slice insertion, at the slow corner. Each pin gets a
# branch of its own from the source net (the clock trunk's split, or the port): a chain of clock buffers up
# the west strip's east edge, one at most every SLICE_CLOCK_SPACING um, then delay buffers at the branch's
# root while each brings the pin closer to the target. If even the shortest branch arrives later than
# SLICE_CLOCK_TOLERANCE after the target, the register tree is delayed at its roots instead.
#
# Inputs: the clock's name, the source net, the slices' clock pins (taken off the clock net before the tree
# was built) and the slice's slow Liberty view (SLICE_INSERTION_VIEW).

# The slice's insertion delay: the max_clock_tree_path of its clock pin in the slow Liberty view, which
# write_timing_model gives from the routed slice's tree.
proc slice_clock_read_insertion {path pin} {
  if {![file isfile $path]} {
    utl::error FLW 50 "slice view $path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 51 "no pin $pin in $path"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $block -> value]} {
    utl::error FLW 58 "no max_clock_tree_path at pin $pin in $path"
  }
  return $value
}

# late arrival at a pin at the slow corner, relative to the clock edge
proc slice_clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 52 "no clock arrival at $pin_name"
  }
  return $arrival
}

# mean late arrival at the top's own registers (slices and macros left out)
proc slice_clock_register_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 53 "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 54 "$clock_name reaches no register"
  }
  return [expr {$sum / $count}]
}

# late arrival at the top's own registers by unit: min, mean and max
proc slice_clock_report_units {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    # a unit's flops are named after its instance; the rest stand in the top module itself
    set unit [lindex [split [$inst getName] ./] 0]
    if {![string match u_* $unit] || $unit eq [$inst getName]} {
      set unit "(top module)"
    }
    dict lappend arrivals $unit [get_property $pin arrival_max_rise]
  }
  foreach unit [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $unit]
    utl::report [format "%-24s %6d flops, clock arrival %6.1f to %6.1f ps, mean %6.1f ps" $unit [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

proc slice_clock_buffer {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a delay buffer ahead of the given loads of a net, beside the net's driver
proc slice_clock_delay {name master net loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# takes a delay buffer out again: its loads go back to its input net
proc slice_clock_undo {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc slice_clock_branches {clock_name clock_net slice_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branch_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
  set delay_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_DELAY_BUFFER)]
  set spacing [expr {$::env(SLICE_CLOCK_SPACING) * $dbu}]
  set tolerance $::env(SLICE_CLOCK_TOLERANCE)
  set insertion [slice_clock_read_insertion $::env(SLICE_INSERTION_VIEW) [[[lindex $slice_pins 0] getMTerm] getName]]

  # the branches' source, the clock port or a trunk buffer, and the register tree's roots that it drives
  set driver [$clock_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] port_x port_y
  } else {
    set box [[lindex [$clock_net getBTerms] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {[$box yMax] + 2 * $dbu}]
  }
  set tree_roots [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

  # one branch a slice: the pin is reached from the west, along the strip's east edge
  set branches {}
  foreach iterm $slice_pins {
    set slice [$iterm getInst]
    set name [regsub -all {[^A-Za-z0-9]+} [$slice getName] _]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set lane_x [expr {$pin_x - round(($::env(MACRO_HALO) + $::env(PIN_KEEPOUT) + 1.0) * $dbu)}]
    set root [slice_clock_buffer clkbuf_${name}_root $branch_master $clock_net $port_x $port_y]
    set net [[$root findITerm Y] getNet]
    # straight up from the port to the pin's row, then east to the pin
    set length [expr {abs($pin_y - $port_y) + abs($lane_x - $port_x)}]
    set stages [expr {int(ceil(double($length) / $spacing))}]
    # the last buffer stands at the lane beside the pin, so that the pin sees a short wire and a sharp edge
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$stage * $length / double($stages)}]
      set rise [expr {abs($pin_y - $port_y)}]
      if {$along <= $rise} {
        set x $port_x
        set y [expr {$port_y + ($pin_y > $port_y ? 1 : -1) * $along}]
      } else {
        set x [expr {$port_x + ($lane_x > $port_x ? 1 : -1) * ($along - $rise)}]
        set y $pin_y
      }
      set buffer [slice_clock_buffer clkbuf_${name}_$stage $branch_master $net $x $y]
      set net [[$buffer findITerm Y] getNet]
    }
    $iterm connect $net
    dict set branches [$slice getName] [list $iterm $root [llength [$net getITerms]]]
    utl::report "[$slice getName] clock branch: [expr {$stages}] buffers over [format %.0f [expr {$length / double($dbu)}]] um"
  }

  estimate_parasitics -placement
  slice_clock_report_units $clock_name
  set mean [slice_clock_register_mean $clock_name]
  set target [expr {$mean - $insertion}]
  set latest 0.0
  dict for {slice branch} $branches {
    set arrival [slice_clock_arrival $slice/[[[lindex $branch 0] getMTerm] getName]]
    set latest [expr {max($latest, $arrival)}]
  }
  utl::report [format "register mean %.1f ps, slice insertion %.1f ps, target %.1f ps, latest branch %.1f ps" \
    $mean $insertion $target $latest]

  # If the shortest branches are late, delay the register tree at its root. The branch roots stay on the
  # port's net.
  set serial 0
  while {$latest > $target + $tolerance} {
    if {[incr serial] > 20} {
      utl::error FLW 55 "register tree still early after 20 delay buffers"
    }
    set delay [slice_clock_delay clkbuf_register_delay_$serial $branch_master $clock_net $tree_roots $port_x $port_y]
    set tree_roots [list [$delay findITerm A]]
    estimate_parasitics -placement
    set mean [slice_clock_register_mean $clock_name]
    set target [expr {$mean - $insertion}]
    utl::report [format "register tree delayed: mean %.1f ps, target %.1f ps" $mean $target]
  }

  # then each branch is padded at its root until it arrives within the tolerance
  dict for {slice branch} $branches {
    lassign $branch iterm root
    set pin_name $slice/[[$iterm getMTerm] getName]
    set count 0
    set arrival [slice_clock_arrival $pin_name]
    while {$arrival < $target} {
      if {[incr count] > 40} {
        utl::error FLW 56 "$pin_name still early after 40 delay buffers"
      }
      set root_out [[$root findITerm Y] getNet]
      lassign [$root getLocation] x y
      set name [regsub -all {[^A-Za-z0-9]+} $slice _]
      set previous_root $root
      set root [slice_clock_delay clkbuf_${name}_delay_$count $delay_master $root_out \
        [lmap load [$root_out getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}] \
        [expr {$x + [[$root getMaster] getWidth] / 2}] $y]
      estimate_parasitics -placement
      set previous $arrival
      set arrival [slice_clock_arrival $pin_name]
      # the last buffer stays only if it brought the pin closer to the target
      if {$arrival > $target && $arrival - $target > $target - $previous} {
        slice_clock_undo $root
        set root $previous_root
        incr count -1
        estimate_parasitics -placement
        set arrival [slice_clock_arrival $pin_name]
        break
      }
    }
    if {abs($arrival - $target) > $tolerance} {
      utl::warn FLW 57 [format "%s clocked at %.1f ps, %.1f ps from its target" $pin_name $arrival \
        [expr {$arrival - $target}]]
    }
    utl::report [format "%s clocked at %.1f ps against a target of %.1f ps, with %d delay buffers" \
      $pin_name $arrival $target $count]
  }
}
