set base $::env(BASE_DIR)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set round $::env(ECO_ROUND)
source flow/eco_steps.tcl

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

# The clock tree is frozen, its wires too. Its nets are those marked CLOCK, those of the clock network that STA
# traces from the clocks' sources, and those above every clock pin, followed up through clock gates (by their
# clock pin) and single-input cells to a port or another driver. The clock pins are those that the cells' LEF
# marks USE CLOCK and the macro and slice pins of CLOCK_SINK_PINS, which their LEF does not mark.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set pending {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set mterm [$iterm getMTerm]
    set pin $master/[$mterm getName]
    if {[$mterm getSigType] eq "CLOCK" || [lsearch -glob $::env(CLOCK_SINK_PINS) $pin] >= 0} {
      lappend pending [$iterm getNet]
    }
  }
}
set traced {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $traced [$net getName]]} continue
  dict set traced [$net getName] 1
  dict set clock_nets [$net getName] 1
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inputs {}
    set clocked {}
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      lappend inputs [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend clocked [$iterm getNet] }
    }
    if {[llength $clocked]} {
      lappend pending {*}$clocked
    } elseif {[llength $inputs] == 1} {
      lappend pending {*}$inputs
    }
  }
}

# Clock nets and their buffers are marked dont_touch. Clock gates and registers need no mark, since the flow's
# dont-use list already bars their masters from sizing, and a mark on them would stop hold buffers at their
# data pins (RSZ-3009).
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
utl::report "clock tree frozen: [dict size $clock_nets] nets, [dict size $traced] of them above clock pins"
if {$round == 1} {
  set stage eco_start
  source flow/report.tcl
  source flow/corner_report.tcl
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
  legalize_changed_cells $base_cells

  # Nets whose pins changed in this round, or whose cells were added, resized or moved, lose their wires and are
  # routed again.
  set touched [changed_nets $round_cells $round_nets]
  foreach name [dict keys $touched] {
    if {[dict exists $clock_nets $name]} {
      utl::error FLW 62 "the clock net $name would be routed again"
    }
    set net [$block findNet $name]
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
    # a clock pin beside a cleared stripe keeps its wire, which only gains room
    foreach name $beside {
      if {[dict exists $clock_nets $name]} continue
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
  # clock wires held as they stand (flow/eco_steps.tcl)
  set fixed 0
  foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    encode_wire_type $net FIXED
    incr fixed
  }
  utl::report "round $round: wires of $fixed clock nets held FIXED for the routing"

  eco_detailed_route $reports/eco_route_$round $reports/eco_route_drc_$round.rpt $clock_nets
  foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      encode_wire_type $net ROUTED
    }
  }
}
set fh [open $out/eco_round_$round.txt w]
puts $fh [expr {$met ? "met" : "repaired"}]
close $fh
write_db $out/eco_round_$round.odb

# The next round's parasitics are extracted only after the database is written, since extraction drops the
# router's patches, and a router that reads a database without them finds nets unconnected (a crash in run E8).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco_round_$round.spef

