# Each chain holds the scan flops of one clock. The flops of a clock are cut into vertical bands of equal count,
# one per chain, taken west to east. Within a band, each clock-gate branch climbs the west
# half of its flops and comes back down the east half. SDFH has only QN, so every stage inverts.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}

# the level's own chains are the scan inputs that the RTL leaves unread, the others pass through the slices
set chain_flops {}
set free_chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend free_chains $chain
  }
}
set free_chains [lsort -integer $free_chains]
foreach entry $::env(SCAN_CLOCK_CHAINS) {
  lassign [split $entry :] clock chain
  set members {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set name [[sta::sta_to_db_inst $register] getName]
    if {[dict exists $flops $name]} {
      lappend members [dict get $flops $name]
      dict unset flops $name
    }
  }
  dict set chain_flops $chain $members
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
}
dict set chain_flops $free_chains [dict values $flops]

# The RTL ties each scan output low, so the port's old net is driven by a tie cell, sometimes through buffers.
# Once the port joins its chain that net has no load, and it goes with its drivers, or the netlist would show
# two drivers on the port.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

if {$::env(SCAN_PORTS_AT_CHAINS)} {
  source flow/scan_ports.tcl
}

proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }
proc by_x {a b} { return [expr {[flop_x $a] - [flop_x $b]}] }
proc by_y {a b} { return [expr {[flop_y $a] - [flop_y $b]}] }

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
dict for {chains members} $chain_flops {
  set members [lsort -command by_x $members]
  set count [llength $chains]
  set total [llength $members]
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set band [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    # Each clock-gate branch of the band is stitched as one run, so that a shift crosses between branches,
    # whose clock arrivals differ, only where one run ends, instead of between most neighbours.
    set branches {}
    foreach inst $band {
      dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    # Where the scan pins follow the chains (SCAN_PORTS_AT_CHAINS), the run whose lowest flop stands lowest goes
    # last and the next lowest first, so that the chain starts and ends near the south edge.
    set names [lsort [dict keys $branches]]
    if {$::env(SCAN_PORTS_AT_CHAINS) && [llength $names] > 1} {
      set lowest {}
      foreach name $names {
        lappend lowest [list $name [tcl::mathfunc::min {*}[lmap inst [dict get $branches $name] {flop_y $inst}]]]
      }
      set names [lmap entry [lsort -real -index 1 $lowest] {lindex $entry 0}]
      set names [concat [lrange $names 1 end] [lrange $names 0 0]]
    }
    set order {}
    foreach name $names {
      set run [dict get $branches $name]
      set half [expr {[llength $run] / 2}]
      lappend order {*}[lsort -command by_y [lrange $run 0 [expr {$half - 1}]]] \
        {*}[lreverse [lsort -command by_y [lrange $run $half end]]]
    }

    # a chain must not end on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $::env(SCAN_NO_END) [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
        $output connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_unloaded $tied_net
    if {$::env(SCAN_PORTS_AT_CHAINS)} {
      place_scan_ports $chain [lindex $order 0] [lindex $order end]
    }
    puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}
close $report
