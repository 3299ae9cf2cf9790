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

# Cells that keep their master keep their place, and the new and resized ones are legalized around them.
proc legalize_changed_cells {base_cells} {
  set block [ord::get_db_block]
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
}

# names of the nets whose pins changed since a state, or whose cells were added, resized or moved
proc changed_nets {cells nets} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [placement_of $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set touched $name 1 }
  }
  return $touched
}

# The router rips up and routes again any net with a ROUTED wire near its violations, clock nets too, and
# leaves a net whose wire is FIXED as it stands. A wire that must stay is therefore encoded again as FIXED,
# shape for shape, for the routing, and as ROUTED after it.
proc encode_wire_type {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        # path, junction, short and virtual wire
        set rule {}
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [$decoder getRule]
        }
        set junction [expr {$opcode == 0 ? {} : [$decoder getJunctionValue]}]
        lappend ops [list $opcode [$decoder getLayer] $junction $rule]
      }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        # the binding returns no patch offsets, so they are read from the wire's data after the opcode
        set index [$decoder getJunctionId]
        lappend ops [list rect [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      default { utl::error FLW 95 "[$net getName]: wire opcode $opcode not read" }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach op $ops {
    switch [lindex $op 0] {
      0 { $encoder newPath [lindex $op 1] $type {*}[lindex $op 3] }
      1 { $encoder newPath [dict get $junctions [lindex $op 2]] $type {*}[lindex $op 3] }
      2 { $encoder newPathShort [dict get $junctions [lindex $op 2]] [lindex $op 1] $type {*}[lindex $op 3] }
      3 { $encoder newPathVirtualWire [dict get $junctions [lindex $op 2]] [lindex $op 1] $type {*}[lindex $op 3] }
      point { dict set junctions [lindex $op 1] [$encoder addPoint {*}[lrange $op 2 end]] }
      via { dict set junctions [lindex $op 1] [$encoder addVia [lindex $op 2]] }
      tech_via { dict set junctions [lindex $op 1] [$encoder addTechVia [lindex $op 2]] }
      rect { $encoder addRect {*}[lindex $op 1] }
      iterm { $encoder addITerm [lindex $op 1] }
      bterm { $encoder addBTerm [lindex $op 1] }
    }
  }
  $encoder end
}

# The detailed router can stop on a pin of a net that the round did not change (DRT-1231, no access point for
# u_ingress1/entry[251]/SE, 12 minutes into run E15's second attempt). As the sign-off tool's closing notes
# (asap7, at 20,000 cells and more) advise, the wires of the nets that it names are taken off too and it is
# run again. The error is raised in a routing thread and reaches Tcl as "DRT-1231" alone, so the pins are read
# from the router's log, which is copied to a file of its own. A net named in frozen is never taken along.
proc eco_detailed_route {log_prefix drc_report frozen} {
  for {set attempt 1} {1} {incr attempt} {
    set route_log ${log_prefix}_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1
    } message options]
    utl::teeFileEnd
    if {!$failed} break
    if {![string match *DRT-1231* $message]} {
      error $message [dict get $options -errorinfo]
    }
    set fh [open $route_log]
    set pins {}
    foreach {-> pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $fh]] {
      dict set pins $pin 1
    }
    close $fh
    if {![dict size $pins]} {
      utl::error FLW 90 "detailed routing stopped with DRT-1231, and $route_log names no pin"
    }
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      utl::error FLW 91 "detailed routing stopped with DRT-1231 in each of $attempt attempts, last on [dict keys $pins]"
    }
    set cleared {}
    foreach pin [dict keys $pins] {
      set split [string last / $pin]
      set owner [string range $pin 0 [expr {$split - 1}]]
      set term_name [string range $pin [expr {$split + 1}] end]
      if {$owner eq "PIN"} {
        set term [[ord::get_db_block] findBTerm $term_name]
      } else {
        set inst [[ord::get_db_block] findInst $owner]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 92 "DRT-1231 names the pin $pin, which is on no net of the database"
      }
      set net [$term getNet]
      if {[dict exists $frozen [$net getName]]} {
        utl::error FLW 93 "DRT-1231 on the pin $pin of the net [$net getName], whose wires are frozen"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set cleared [$net getName] 1
      }
    }
    if {![dict size $cleared]} {
      utl::error FLW 94 "DRT-1231 on [dict keys $pins], whose nets have no wire left to take off"
    }
    utl::report "DRT-1231 on [dict size $pins] pins, wires taken off [dict size $cleared] more nets"
  }
}
