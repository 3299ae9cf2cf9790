# Skew balancing of a built clock tree at the top. Sourced by the clock tree stage after the tree builder.
#
# The tree builder makes one tree for the clock gates and one for the free-running registers and balances
# them only coarsely: at the top the gated registers arrived about 100 ps before the free-running ones. This
# step walks the tree from the clock port, takes as target a high percentile of the registers' late clock
# arrival at the slow corner, and delays every buffer or clock gate whose whole subtree arrives early by at
# least one delay buffer: delay buffers go in front of the highest such node, so that a subtree is moved as
# one. A few passes, each on fresh arrivals, correct the estimate of each buffer's delay.

# the clock nodes below a net: buffers and clock gates, each with its output net
proc clock_balance_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend children [list $iterm [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [list $iterm [[$inst findITerm GCLK] getNet]]
    }
  }
  return $children
}

# late arrivals of the registers clocked from a net, directly or through buffers and gates
proc clock_balance_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set name [$inst getName]
      if {![dict exists $::clock_balance_arrival $name]} {
        utl::error FLW 60 "no clock arrival at $name"
      }
      lappend arrivals [dict get $::clock_balance_arrival $name]
    }
  }
  foreach child [clock_balance_children $net] {
    lappend arrivals {*}[clock_balance_arrivals [lindex $child 1]]
  }
  return $arrivals
}

# late arrival at every register's clock pin, by the register's name
proc clock_balance_update {clock_name} {
  estimate_parasitics -placement
  set ::clock_balance_arrival {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set ::clock_balance_arrival [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
    }
  }
}

proc clock_balance_percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# delay buffers in front of a node's clock input
proc clock_balance_insert {iterm count master} {
  clock_balance_insert_group [$iterm getNet] [list $iterm] $count $master
}

# delay buffers ahead of a group of register clock pins of one net, which then hang on the chain's end
proc clock_balance_insert_group {net iterms count master} {
  set block [ord::get_db_block]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set parent $net
  for {set i 0} {$i < $count} {incr i} {
    set name clkbuf_balance_[incr ::clock_balance_serial]
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set parent $out
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $parent
  }
}

# one pass: returns the number of delay buffers placed
proc clock_balance_visit {net target tolerance step master} {
  set placed 0
  set children [clock_balance_children $net]
  # registers on this net beside buffers or gates, which cannot be delayed with the subtrees
  set direct {}
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend direct $iterm
      set arrival [dict get $::clock_balance_arrival [$inst getName]]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  if {[llength $direct] && [llength $children]} {
    set count [expr {int(floor(($target + $tolerance - $latest) / $step))}]
    if {$count > 0 && $target - $latest > $tolerance} {
      clock_balance_insert_group $net $direct $count $master
      incr placed $count
    }
  }
  foreach child $children {
    lassign $child iterm out
    if {[string match clkbuf_*_root [[$iterm getInst] getName]]} continue
    set arrivals [clock_balance_arrivals $out]
    if {![llength $arrivals]} continue
    set latest [tcl::mathfunc::max {*}$arrivals]
    # as many buffers as keep the subtree's latest register within the tolerance above the target
    set count [expr {int(floor(($target + $tolerance - $latest) / $step))}]
    if {$count > 0 && $target - $latest > $tolerance} {
      clock_balance_insert $iterm $count $master
      incr placed $count
    } else {
      incr placed [clock_balance_visit $out $target $tolerance $step $master]
    }
  }
  return $placed
}

proc clock_balance {clock_port percentile tolerance step master_name passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [[$block findBTerm $clock_port] getNet]
  set ::clock_balance_serial 0
  clock_balance_update $clock_port
  set arrivals [clock_balance_arrivals $net]
  set target [clock_balance_percentile $arrivals $percentile]
  utl::report [format "clock balance: %d registers, %.1f to %.1f ps, target %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set placed [clock_balance_visit $net $target $tolerance $step $master]
    clock_balance_update $clock_port
    set arrivals [clock_balance_arrivals $net]
    utl::report [format "clock balance pass %d: %d delay buffers, registers %.1f to %.1f ps" $pass $placed \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if {$placed == 0} break
  }
}

# A finished tree's nets and buffers are marked dont_touch, since the repairs that follow would resize and
# rebuffer it: after one such repair the free-running registers arrived up to 155 ps ahead of the gated ones.
# The clock gates stay free, because their enable nets must still be buffered.
proc clock_balance_freeze {net} {
  $net setDoNotTouch 1
  set count 0
  foreach child [clock_balance_children $net] {
    lassign $child iterm out
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
    incr count [clock_balance_freeze $out]
  }
  return $count
}
