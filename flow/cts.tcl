set stage cts
set out $::env(BUILD_DIR)

read_db $out/placed.odb
source flow/corners.tcl
set_dont_use $::env(DONT_USE)
source flow/constraints.tcl
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5, which has 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree builder would give the SRAMs a tree of their own, clocked well before the flops around them, so
# their clock pins are left out of the tree and joined to it afterwards. A hardened slice stays in the tree,
# which is balanced against the insertion delay of its timing view.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [lsearch -glob $::env(EARLY_CLOCK_MASTERS) [$master getName]] >= 0} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
utl::report "Left [llength $macro_clocks] macro clock pins out of the tree"

# The slices' clock pins get branches of their own after the tree (flow/slice_clock.tcl).
set slice_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $::env(SLICE_CLOCK_MASTERS) [[[$iterm getInst] getMaster] getName]] >= 0} {
    lappend slice_clocks $iterm
  }
}
foreach iterm $slice_clocks {
  $iterm disconnect
}
utl::report "Left [llength $slice_clocks] slice clock pins out of the tree"

# At the top the tree builder works below a trunk of our own (flow/clock_trunk.tcl), on the strips' roots
# and the clock gates' nets.
set tree_nets {}
if {$::env(CLOCK_TRUNK_BUFFER) ne ""} {
  source flow/slice_clock.tcl
  source flow/clock_trunk.tcl
  set split [clock_trunk $clock_net $::env(SLICES)]
  set tree_nets [list [[[$block findInst clkbuf_trunk_west] findITerm Y] getNet] \
    [[[$block findInst clkbuf_trunk_east] findITerm Y] getNet]]
  # A gate of only a few registers drives them itself. The tree builder gave each write-data entry's gate
  # (6 flops) three BUFx12 of its own, and those buffers crowded u_axi_write until detailed routing left
  # spacing faults there (run R40).
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {[llength [$gated getITerms]] - 1 > $::env(CLOCK_GATE_DIRECT_SINKS)} {
        lappend tree_nets $gated
      }
    }
  }
  # the other clocks keep their stock trees
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ne "core_clk" && [llength [get_clocks -quiet [$bterm getName]]]} {
      lappend tree_nets [$bterm getNet]
    }
  }
  # the names go in as one string, since they hold escaped brackets
  set tree_nets [list -clk_nets [join [lmap net $tree_nets {$net getName}] " "]]
}

# With two corners loaded the tree builder finds no master for any dummy load it picks (CTS-0118), so it
# balances without them.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$::env(CTS_OPTIONS) {*}$tree_nets

# Each macro gets a buffer of its own beside its clock pins, driven from the free-running net into the clock
# gate of the flops that write it. The macro is then clocked ahead of those flops by the gate and its tree
# (about 100 ps at the slow corner), which covers its 50 ps hold at the data pins, and the short write paths
# can spare that much setup.
proc driving_flop {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { return $inst }
  if {[regexp {^(BUF|INV)} $master]} { return [driving_flop [[$inst findITerm A] getNet]] }
  return ""
}

proc gate_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [[$inst findITerm CLK] getNet] }
  if {[string match BUF* $master]} { return [gate_input [[$inst findITerm A] getNet]] }
  return ""
}

# nets reached from the clock port through buffers and inverters alone, so never behind a clock gate
proc free_running_nets {root} {
  set reached [dict create $root 1]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $reached $output]} continue
      dict set reached $output 1
      lappend pending $output
    }
  }
  return $reached
}

# A macro whose write data comes through logic (the descriptor table) takes the leaf clock net of the
# nearest flop directly, and its hold is repaired with buffers. The net must run free and come from a tree
# buffer, since a small gate's own net carries no tree (CLOCK_GATE_DIRECT_SINKS).
proc nearest_flop_clock {macro root} {
  set free [free_running_nets $root]
  lassign [[$macro findITerm $::env(MACRO_WRITE_PIN)] getAvgXY] -> x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![dict exists $free $net]} { continue }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_groups {}
foreach macro [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]] {
  set name [$macro getName]
  set pins [lmap iterm $macro_clocks {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  set flop [driving_flop [[$macro findITerm $::env(MACRO_WRITE_PIN)] getNet]]
  if {$flop eq ""} {
    set leaf [nearest_flop_clock $macro $clock_net]
    if {$leaf eq ""} {
      utl::error FLW 20 "No clocked flop found near $name"
    }
    foreach iterm $pins {
      $iterm connect $leaf
    }
    utl::report "$name clocked from the leaf net [$leaf getName]"
    continue
  }
  set parent [gate_input [[$flop findITerm CLK] getNet]]
  if {$parent eq ""} {
    utl::error FLW 21 "The flop [$flop getName] that writes $name has no clock gate"
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $name _]]
  set net [odb::dbNet_create $block [$buffer getName]_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  dict lappend macro_groups [$parent getName] $buffer
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [[lindex $pins 0] getAvgXY] -> x y
  $buffer setLocation [expr {$x - [$macro_buffer getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  utl::report "$name clocked from [$parent getName] ahead of [$flop getName]"
}

# One clock gate writes all eight macros of the top's write-data buffer, so their buffers hung on one leaf net
# along the whole macro column, 205 um, and the farthest saw 221 ps of slew on global-route wires (run R31). Where
# a gate's macro buffers lie further apart than MACRO_CLOCK_GROUP_SPAN, they get a driver of their own at their
# middle. It takes the input of the leaf buffer above them, since a driver on the leaf net added a stage and left
# the macros 34 ps behind their writing flops at the fast corner (trial T3).
if {$::env(MACRO_CLOCK_GROUP_SPAN) ne ""} {
  set group_span [ord::microns_to_dbu $::env(MACRO_CLOCK_GROUP_SPAN)]
  set group_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GROUP_BUFFER)]
  dict for {parent_name buffers} $macro_groups {
    set xs [lmap buffer $buffers {lindex [$buffer getLocation] 0}]
    set ys [lmap buffer $buffers {lindex [$buffer getLocation] 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set span [expr {$x_max - $x_min + $y_max - $y_min}]
    if {$span <= $group_span} continue

    set parent [$block findNet $parent_name]
    set leaf_buffer [[$parent getFirstOutput] getInst]
    if {[regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
      set parent [[$leaf_buffer findITerm A] getNet]
    }
    set driver [odb::dbInst_create $block $group_master clkbuf_macro_group_[regsub -all {[^A-Za-z0-9]+} $parent_name _]]
    set net [odb::dbNet_create $block [$driver getName]_clk]
    $net setSigType CLOCK
    [$driver findITerm A] connect $parent
    [$driver findITerm Y] connect $net
    foreach buffer $buffers {
      [$buffer findITerm A] connect $net
    }
    $driver setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
    $driver setPlacementStatus PLACED
    utl::report "[llength $buffers] macro buffers on $parent_name driven by [$driver getName] from [$parent getName],\
      [ord::dbu_to_microns $span] um apart"
  }
}
global_connect

# port budgets are measured from the built tree
set ::clock_tree_built 1
source flow/constraints.tcl

if {$::env(CLOCK_BALANCE_TOLERANCE) ne ""} {
  estimate_parasitics -placement
  utl::report "clock arrival by unit before balancing"
  slice_clock_report_units core_clk
  source flow/clock_balance.tcl
  clock_balance core_clk $::env(CLOCK_BALANCE_PERCENTILE) $::env(CLOCK_BALANCE_TOLERANCE) \
    $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_PASSES)
  global_connect
}

if {[llength $slice_clocks]} {
  source flow/slice_clock.tcl
  if {$::env(CLOCK_TRUNK_BUFFER) ne ""} {
    slice_clock_branches core_clk [[$split findITerm Y] getNet] $slice_clocks
  } else {
    slice_clock_branches core_clk [[$block findBTerm core_clk] getNet] $slice_clocks
  }
  global_connect
}

# The port budgets count from the mean clock arrival, which the balancing and the slice branches moved, so
# the constraints are read again on the finished tree.
if {$::env(CLOCK_BALANCE_TOLERANCE) ne "" || [llength $slice_clocks]} {
  source flow/constraints.tcl
  source flow/slice_clock.tcl
  slice_clock_report_units core_clk
}
if {$::env(CLOCK_BALANCE_TOLERANCE) ne ""} {
  utl::report "[clock_balance_freeze [[$block findBTerm core_clk] getNet]] clock buffers fixed"
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# scan_en is a constant until here, so its net is buffered only now
source flow/port_buffers.tcl
buffer_ports_reaching_logic

# An output port driven from far away gets a buffer beside its pin. The slew repair checks only cell pins, so
# without it a long wire into a port stays unrepaired: the slice's scan outputs, whose chains end up to 140 um
# from their pins, reached 298 ps (run R21).
set far_port [expr {round($::env(PORT_FAR_DISTANCE) * [$block getDbUnitsPerMicron])}]
set port_master [port_buffer_master]
set core [$block getCoreArea]
set far_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] -> driver_x driver_y
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $far_port} continue
  # The port keeps its net, which the netlist writer names after the port, and the cells move to a new one.
  set name port_repeater_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_master $name]
  set cell_net [odb::dbNet_create $block ${name}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $cell_net
  }
  [$buffer findITerm A] connect $cell_net
  [$buffer findITerm Y] connect $net
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr far_ports
}
utl::report "$far_ports output ports driven from farther than $::env(PORT_FAR_DISTANCE) um got a buffer at the pin"
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PCT)
source flow/hold_repair.tcl
repair_hold $::env(HOLD_MARGIN)
# timing repair resizes and loads nets after the slew repair, so slew is repaired once more
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
buffer_ports_reaching_logic
check_port_buffers

source flow/channels.tcl
detailed_placement_outside_channels
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
if {$::env(CLOCK_BALANCE_TOLERANCE) ne "" || [llength $slice_clocks]} {
  slice_clock_report_units core_clk
}
write_db $out/cts.odb
source flow/report.tcl
source flow/corner_report.tcl
