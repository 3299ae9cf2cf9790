set stage closing_eco
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
source flow/eco_steps.tcl
source flow/clock_balance.tcl
source flow/hold_repair.tcl
source flow/port_buffers.tcl
source flow/channels.tcl

# The finished level after its threshold-voltage repair, mended where its extracted wires miss a limit that
# swaps alone cannot meet: clock pins over the slew limit, port registers outside the clock window, data pins
# over the slew limit and hold. Only the nets that change are routed again, on the other wires held fixed.
read_db $out/final.odb

# the flow's two corners, and the typical one, at which sign-off holds clock pins to their slew limit
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib [concat $::env([string toupper $corner]_LIBS) [string map [list CORNER $corner] $::env(MACRO_LIBS)]] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(DONT_USE)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
source flow/constraints.tcl

# New nets are estimated from placement, and the extracted wires replace the estimate of every other net.
proc read_extracted {} {
  estimate_parasitics -placement
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::out/final.spef
  }
}
read_extracted
proc report_slack {label} {
  utl::report [format "%s: setup %.1f ps, hold %.1f ps, %d slew violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}
report_slack "finished"

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set base_cells [cells_now]
set base_nets [nets_now]

proc violating_pins {args} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators {*}$args
  set report [sta::redirect_string_end]
  return [lsort -unique [lmap {-> name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} \
    $report] {set name}]]
}

# the database instance that drives a pin's net
proc pin_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} { return NULL }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

# register clock pins whose slew at the typical corner is over a limit
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes typical $pin
    set report [sta::redirect_string_end]
    if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $report -> rise fall]} {
      utl::error FLW 101 "no slew read at [get_full_name $pin]: $report"
    }
    if {max($rise, $fall) > $limit} { lappend pins $pin }
  }
  return $pins
}

# next drive strength of the same family and threshold voltage
set size_steps {
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4
  BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f
}
proc stronger_master {master} {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} { return "" }
  if {![dict exists $::size_steps $base]} { return "" }
  return [[ord::get_db] findMaster [dict get $::size_steps $base]_ASAP7_75t_$vt]
}

# new clock buffers are numbered after the clock stage's
set ::clock_balance_serial 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_balance_(\d+)$} [$inst getName] -> serial] && $serial > $::clock_balance_serial} {
    set ::clock_balance_serial $serial
  }
}

# A net that drives macro or block clock pins beside register clock pins, and that is over the slew limit with
# its strongest driver, gives the macro pins a buffer of its own beside that driver, so that the registers no
# longer see the long wire to the macro.
proc split_block_clock_pins {net master} {
  set blocks {}
  set registers 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend blocks $iterm
    } else {
      incr registers
    }
  }
  if {![llength $blocks] || !$registers || $driver eq "NULL"} { return 0 }
  set objects [concat [list $net] [lmap iterm $blocks {$iterm getInst}]]
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects { $object setDoNotTouch 0 }
  clock_balance_insert_group $net $blocks 1 $master
  foreach object $objects flag $held { $object setDoNotTouch $flag }
  set buffer [[ord::get_db_block] findInst clkbuf_balance_$::clock_balance_serial]
  $buffer setLocation {*}[$driver getLocation]
  return 1
}

# Clock pins over the limit at the typical corner, with a margin, take a stronger driver. At R42 they hung on
# clock gates that drive their six registers without a tree and on the leaf that also drives the descriptor
# table's macro.
set clock_slew_target $::env(CLOSING_CLOCK_SLEW)
set clock_resized {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set resized {}
  set pins [slow_clock_pins $clock_slew_target]
  foreach pin $pins {
    set driver [pin_driver $pin]
    if {$driver eq "NULL" || [dict exists $resized [$driver getName]]} continue
    set stronger [stronger_master [[$driver getMaster] getName]]
    if {$stronger eq ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[split_block_clock_pins $net [$db findMaster $::env(MACRO_CLOCK_BUFFER)]]} {
        dict set resized [$driver getName] 1
        dict set clock_resized [$driver getName]/split 1
      } else {
        utl::warn FLW 102 "[get_full_name $pin] is over the clock slew target, and its driver [$driver getName] has no stronger master"
      }
      continue
    }
    # the tree's cells are dont_touch to the repairs, and stay so
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster $stronger
    $driver setDoNotTouch $held
    dict set resized [$driver getName] 1
    dict set clock_resized [$driver getName] 1
  }
  utl::report "clock slew pass $pass: [llength $pins] register clock pins over $clock_slew_target ps at the typical corner, [dict size $resized] drivers sized up or relieved"
  if {![dict size $resized]} break
  read_extracted
}

# Port registers, found through the logic between them and the ports, by instance name. The clock and reset
# ports and scan_en, which is a constant in the functional mode, are left out.
proc port_registers {excluded} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $excluded || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen $forward/[$net getName]]} continue
      dict set seen $forward/[$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

# registers below a clock net, through buffers and clock gates
proc clock_subtree_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend names [$inst getName] }
  }
  foreach child [clock_balance_children $net] {
    lappend names {*}[clock_subtree_registers [lindex $child 1]]
  }
  return $names
}

proc core_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
    }
  }
  return $arrivals
}

# Sign-off holds the port registers' clock arrivals to 5% of the period around their mean. The east strip's
# registers come out early on the routed wires, since the tree was balanced on placement estimates, so a
# subtree whose port registers all arrive early gets delay buffers in front of it, as the clock stage's balancing
# does (flow/clock_balance.tcl). The late arrivals here carry the 5% derate, which widens their spread, so the
# window is met with room.
set ports [port_registers $::env(CLOSING_PORT_EXCLUDED)]
set half_window [expr {0.05 * $::env(CLOCK_PERIOD_PS)}]
set margin $::env(CLOSING_PORT_MARGIN)
set step $::env(CLOCK_BALANCE_STEP)
set balance_master [$db findMaster $::env(CLOCK_BALANCE_BUFFER)]
proc port_window_visit {net arrivals low high} {
  global ports step balance_master
  set placed 0
  foreach child [clock_balance_children $net] {
    lassign $child iterm child_net
    set below [clock_subtree_registers $child_net]
    set port_arrivals [lmap name $below {
      expr {[dict exists $ports $name] && [dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}
    }]
    if {![llength $port_arrivals]} continue
    set earliest [tcl::mathfunc::min {*}$port_arrivals]
    set latest [tcl::mathfunc::max {*}$port_arrivals]
    if {$latest < $low} {
      set count [expr {int(ceil(($low - $earliest) / $step))}]
      while {$count > 1 && $latest + $count * $step > $high} { incr count -1 }
      set net [$iterm getNet]
      set inst [$iterm getInst]
      set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      clock_balance_insert $iterm $count $balance_master
      $net setDoNotTouch [lindex $held 0]
      $inst setDoNotTouch [lindex $held 1]
      incr placed $count
    } elseif {$earliest < $low} {
      incr placed [port_window_visit $child_net $arrivals $low $high]
    }
  }
  return $placed
}
set clock_net [[$block findBTerm core_clk] getNet]
for {set pass 1} {1} {incr pass} {
  set arrivals [core_clock_arrivals]
  set port_arrivals [lmap name [dict keys $ports] {
    expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}
  }]
  set mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  set low [expr {$mean - $half_window + $margin}]
  set high [expr {$mean + $half_window - $margin}]
  set early [llength [lmap arrival $port_arrivals {expr {$arrival < $low ? 1 : [continue]}}]]
  set late [llength [lmap arrival $port_arrivals {expr {$arrival > $high ? 1 : [continue]}}]]
  utl::report [format "port window pass %d: %d port registers, mean %.1f ps, %d before %.1f ps, %d after %.1f ps" \
    $pass [llength $port_arrivals] $mean $early $low $late $high]
  if {!$early || $pass > $::env(CLOSING_PORT_PASSES)} break
  set placed [port_window_visit $clock_net $arrivals $low $high]
  utl::report "port window pass $pass: $placed delay buffers"
  if {!$placed} break
  read_extracted
}
# supplies of the delay buffers
global_connect
report_slack "clock changed"

# Data pins over the slew limit on the extracted wires: a buffer that drives one is sized up to BUFx8 first, as
# in the B0 round, since a net routed a long way round is estimated short from placement and its repair would
# change nothing. Then slew, hold and setup are repaired, with buffers added and cells sized only.
set upsized 0
foreach name [violating_pins -scenes slow] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [sta::is_clock $pin]} continue
  set driver [pin_driver $pin]
  if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
  if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> drive vt] && $drive < 8} {
    $driver swapMaster [$db findMaster BUFx8_ASAP7_75t_$vt]
    incr upsized
  }
}
utl::report "$upsized buffers sized up to BUFx8 for slew on the extracted wires"
if {$upsized} {
  read_extracted
}
set design_repair [list -slew_margin $::env(CLOSING_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
repair_design {*}$design_repair
repair_hold $::env(CLOSING_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(CLOSING_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_design {*}$design_repair
buffer_ports_reaching_logic
check_port_buffers
report_slack "repaired"

# only cells that are new or resized may move
legalize_changed_cells $base_cells

# Nets whose pins changed, or whose cells were added, resized or moved, lose their wires. Every other wire is
# held FIXED while they are routed, since the router would otherwise route the whole level again, which took
# as long as the first routing in the B0 round (runs E18 and E19).
set touched [changed_nets $base_cells $base_nets]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "[dict size $touched] nets to route again"
global_route -congestion_report_file $reports/closing_eco_congestion.rpt -verbose -allow_congestion \
  -congestion_iterations 10
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  encode_wire_type $net FIXED
  lappend held $net
}
utl::report "wires of [llength $held] nets held FIXED for the routing"
eco_detailed_route $reports/closing_eco_route $reports/closing_eco_route_drc.rpt {}
foreach net $held {
  if {[$net getWire] ne "NULL"} {
    encode_wire_type $net ROUTED
  }
}
set violations 0
if {[file exists $reports/closing_eco_route_drc.rpt]} {
  set fh [open $reports/closing_eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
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
foreach corner {slow fast typical} {
  read_spef -corner $corner $out/final.spef
}
report_slack "routed again"
source flow/report.tcl
set summary [open $out/${stage}_summary.txt a]
puts $summary "clock_drivers_sized_up [dict size $clock_resized]"
puts $summary "routed_again_nets [dict size $touched]"
puts $summary "router_violations $violations"
close $summary
