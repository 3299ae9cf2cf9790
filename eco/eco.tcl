set base $::env(BASE_DIR)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set round $::env(ECO_ROUND)

# Each round runs in a session of its own on the last round's database. Run in one session, the third round's
# repair stopped on an incomplete global route of a net that an earlier round had made (RSZ-0074, runs E3 to E6).
if {$round == 1} {
  read_db $base/final.odb
} else {
  read_db $out/eco_round_[expr {$round - 1}].odb
}
source flow/corners.tcl
set_dont_use $::env(DONT_USE)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
# The tree is frozen: its nets and buffers are marked dont_touch. Clock gates and registers need no mark, since the
# flow's dont-use list already bars their masters from sizing, and a mark on them would stop hold buffers at their
# data pins (RSZ-3009).
set frozen 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr frozen
}
utl::report "clock tree frozen: $frozen nets"
remove_fillers

# Sign-off writes its parasitics with '|' as the divider and a bare '/' inside names. The clock tree's buffers and
# nets are named after the gated nets (clkbuf_0_u_line\/line_clk in the database), and read so, 791 of the slice's
# nets found no parasitics. Each corner therefore reads a copy with the usual divider and those slashes escaped.
set escaped {}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    dict set escaped [string map {\\ {}} $name] 1
  }
}
proc read_corner_parasitics {corner spef} {
  global escaped out
  if {![file exists $spef]} {
    utl::error FLW 60 "no parasitics $spef"
  }
  set source [open $spef]
  set copy [open $out/eco_a0_$corner.spef w]
  set renamed 0
  while {[gets $source line] >= 0} {
    if {[string match "*DIVIDER*" $line]} {
      set line "*DIVIDER /"
    } elseif {[regexp {^(\*\d+ )(\S+/\S*)$} $line -> index name] && [dict exists $escaped [string map {\\ {}} $name]]} {
      set line $index[string map {/ \\/} $name]
      incr renamed
    } elseif {[string match "*D_NET*" $line]} {
      puts $copy $line
      break
    }
    puts $copy $line
  }
  fcopy $source $copy
  close $source
  close $copy
  utl::report "$corner parasitics: $renamed names with a slash escaped"
  read_spef -corner $corner $out/eco_a0_$corner.spef
  file delete $out/eco_a0_$corner.spef
}
# The slice's rounds route their changed nets by an incremental global route. On the top that route did not end
# in trial T4: after the round's changes FastRoute's maze routing ran over 2 hours on one thread. A plain global
# route leaves every net with a wire as it is and routes the others alone: with the wires taken off 4,149 of R34's
# nets it routed them in 2.5 minutes (trial T8).
set incremental [expr {$::env(ECO_GLOBAL_ROUTE) eq "incremental"}]
if {$incremental} {
  global_route -start_incremental
}

# The repairs estimate each net that they change, and with no estimate made first they fall back on wire load
# models, which the kit does not have, so the nets that a round made were sized with no wire (EST-0027 in runs E7
# to E9). They estimate from placement, since a tree built from the global routes stopped on a scan enable net
# (RSZ-0074, a route to 22 of net9895's 23 pins). The extracted parasitics then replace the estimate of every net
# that they annotate.
estimate_parasitics -placement

# The first round reads A0's sign-off parasitics and every later one those of the last round's wires.
proc read_round_parasitics {round} {
  global out
  if {$round == 1} {
    read_corner_parasitics slow $::env(ECO_SPEF_SLOW)
    read_corner_parasitics fast $::env(ECO_SPEF_FAST)
    source scripts/unannotated.tcl
    set unannotated [unannotated_loaded_nets]
    if {[llength $unannotated]} {
      utl::error FLW 63 "[llength $unannotated] loaded nets have no A0 parasitics, such as [lrange $unannotated 0 4]"
    }
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $out/eco_round_[expr {$round - 1}].spef
    }
  }
}
read_round_parasitics $round

# A0 constraints with scan_en free, as the flow times both modes, then the B0 limits
set ::clock_tree_built 1
source flow/constraints.tcl
read_sdc eco/b0.sdc

set block [ord::get_db_block]
if {$round == 1} {
  set stage eco_start
  source flow/report.tcl
  source flow/corner_report.tcl
}

# A0 state, to tell later which cells are new, resized or moved and which nets changed their pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]]
}
proc placement_of {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc cells_now {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [placement_of $inst]
  }
  return $cells
}
proc nets_now {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}
if {$round == 1} {
  set base_cells [cells_now]
  set fh [open $out/eco_base_cells.txt w]
  puts $fh $base_cells
  close $fh
} else {
  set fh [open $out/eco_base_cells.txt]
  set base_cells [read $fh]
  close $fh
}

# A wire length bound, where one is set, makes the design repair buffer long wires whose routed slew the placement
# estimate misses (the slice's scan outputs to the west edge).
set design_repair [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)]
if {$::env(ECO_MAX_WIRE_LENGTH) ne ""} {
  lappend design_repair -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
source flow/port_buffers.tcl
source flow/channels.tcl

# A round repairs on the parasitics at hand, legalizes the changed cells around the unchanged ones, which are locked,
# and routes the changed nets. A round that finds every limit met changes nothing and ends the ECO.
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
utl::report [format "round %d: hold %.1f ps, setup %.1f ps, %d slew and %d capacitance violations" \
  $round $hold_wns $setup_wns $slew_violations $cap_violations]
set met [expr {$hold_wns >= 0 && $setup_wns >= 0 && $slew_violations == 0 && $cap_violations == 0}]
if {!$met} {
  set round_cells [cells_now]
  set round_nets [nets_now]

  # A net whose routed wire takes a long way round is estimated short from placement, so its repair changes
  # nothing (runs E10 and E12: four pins at 98.2 ps behind a BUFx3 whose net global routing took about 60 um out
  # of its way). A buffer that drives a load pin over the limit on the extracted wires is sized up to BUFx8 first.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set upsized {}
  foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {[dict exists $upsized $name] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
      if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] -> drive vt] && $drive < 8} {
        replace_cell $inst BUFx8_ASAP7_75t_$vt
        dict set upsized $name 1
      }
    }
  }
  utl::report "round $round: [dict size $upsized] buffers sized up to BUFx8 for slew on the extracted wires"
  # A resize outside the repairs leaves the estimate stale, which the next repair refuses (EST-0104), so it is made
  # again and the extracted parasitics are read over it.
  if {[dict size $upsized]} {
    estimate_parasitics -placement
    read_round_parasitics $round
  }

  # Buffers are only added and cells only resized: removal, cloning and pin swaps would change more of A0 than
  # the limits need.
  repair_design {*}$design_repair
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(ECO_HOLD_BUFFER_PCT) \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  # timing repair resizes and loads nets after the slew repair, so slew is repaired once more
  repair_design {*}$design_repair
  buffer_ports_reaching_logic
  check_port_buffers

  # only cells that are new or resized since A0 may move
  set status {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement_outside_channels
  foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
  check_placement -verbose

  set removed [lmap name [dict keys $base_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  if {[llength $removed]} {
    utl::error FLW 61 "[llength $removed] A0 cells were removed, such as [lrange $removed 0 4]"
  }

  # Nets whose pins changed in this round, or whose cells were added, resized or moved, lose their wires and are
  # routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq [placement_of $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $round_nets $name] || [dict get $round_nets $name] ne [net_pins $net]} { dict set touched $name 1 }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 62 "the clock net $name would be routed again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # At the top, the supply stripes that start beside the slices' M6 line-bus pins are cut back from the slices'
  # edges (eco/supply_clearance.tcl), and the nets of the pins beside them are routed again.
  if {$::env(ECO_SUPPLY_CLEARANCE) ne ""} {
    source eco/supply_clearance.tcl
    lassign $::env(ECO_SUPPLY_CLEARANCE) layer clearance reach
    set rows [clear_supply_beside_blocks $::env(SLICES) $layer $clearance]
    set beside [nets_of_pins_beside $::env(SLICES) $layer $rows $reach]
    utl::report "round $round: [llength $beside] nets of $layer pins beside the cleared stripes"
    foreach name $beside {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched $name 1
    }
  }
  utl::report "round $round: [dict size $touched] nets to route again"
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  } else {
    # At the top it ends with a few overflows where R34's routing is densest, which the detailed router is left to
    # settle: 55, in the west strip at y = 224 to 229 um, after all 50 extra iterations in both of run E15's first
    # two attempts, so it stops after 10.
    global_route -congestion_report_file $reports/eco_congestion_$round.rpt -verbose -allow_congestion \
      -congestion_iterations 10
  }
  # At the top the detailed router stopped 12 minutes into its first iteration on a pin of a net that the round had
  # not changed (DRT-1231, no access point for u_ingress1/entry[251]/SE, run E15's second attempt), a stop that the
  # sign-off tool's closing notes (asap7, at 20,000 cells and more) report after ECOs on routed blocks, mended by
  # routing those nets again. Which pins it meets is known only when it stops, so there every wire is taken off and
  # the whole top routed again on its guides: A0's for the nets that the round did not change, new ones for the rest.
  if {$::env(ECO_REROUTE) eq "all"} {
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    utl::report "round $round: wires taken off all $rerouted other routed nets"
  }
  detailed_route -output_drc $reports/eco_route_drc_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}
set fh [open $out/eco_round_$round.txt w]
puts $fh [expr {$met ? "met" : "repaired"}]
close $fh
write_db $out/eco_round_$round.odb

# The next round's parasitics are extracted only after the database is written, since extraction drops the
# router's patches, and a router that reads a database without them finds nets unconnected (a crash in run E8).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco_round_$round.spef

