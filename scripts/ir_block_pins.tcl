# The solver joins an instance's current to the center of each of its pin shapes, so a hardened block's whole
# current would enter each of its supply stripes at the midpoint. The block's stripes are cut into pieces of
# PIECE_UM, the pitch of the block's own straps below them, so that the current enters along the stripes as the
# block's grid draws it. With PIECE_UM at 0 the stripes stay whole, as sign-off reads them.

foreach name {DEF LEFS BLOCK_LEF BLOCK_MW MACRO_MW POWER_REPORT NET SUPPLY_V LIMIT_PCT PIECE_UM REPORT_DIR RC_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [concat $::env(DEF) $::env(LEFS) $::env(BLOCK_LEF) $::env(POWER_REPORT)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
}
set net_name $::env(NET)
set supply $::env(SUPPLY_V)
set piece [expr {round($::env(PIECE_UM) * 1000)}]
set reports $::env(REPORT_DIR)
file mkdir $reports

# the block's LEF with its supply stripes cut
proc cut_rect {line piece} {
  if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    error "unparsed LEF line: $line"
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}] x1 y1 x2 y2
  set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
  set start [expr {$horizontal ? $x1 : $y1}]
  set end [expr {$horizontal ? $x2 : $y2}]
  set lines {}
  while {$start < $end} {
    set stop [expr {min($start + $piece, $end)}]
    if {$horizontal} {
      set box [list $start $y1 $stop $y2]
    } else {
      set box [list $x1 $start $x2 $stop]
    }
    lappend lines "$head[join [lmap value $box {format %.3f [expr {$value / 1000.0}]}] { }]$tail"
    set start $stop
  }
  return $lines
}
set source [open $::env(BLOCK_LEF)]
set block_lef $reports/[file rootname [file tail $::env(BLOCK_LEF)]]_pins.lef
set copy [open $block_lef w]
set supply_pin 0
set cut 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line]} {
    set supply_pin 0
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    set supply_pin 1
  }
  if {$supply_pin && $piece > 0 && [regexp {^\s*RECT\s} $line]} {
    set pieces [cut_rect $line $piece]
    incr cut [llength $pieces]
    puts $copy [join $pieces \n]
  } else {
    puts $copy $line
  }
}
close $source
close $copy
puts "block supply pin shapes after cutting: $cut"

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $block_lef
read_def $::env(DEF)
# The kit's wire resistances, from its parasitics settings, which give kilohms per micron of a minimum-width wire and
# kilohms per cut. No Liberty is read, since the solver would then take the power of every cell that it finds there
# from its own analysis.
rename set_layer_rc openroad_set_layer_rc
rename set_wire_rc openroad_set_wire_rc
proc set_layer_rc {args} {
  set tech [ord::get_db_tech]
  if {[dict exists $args -layer]} {
    set layer [$tech findLayer [dict get $args -layer]]
    set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
    $layer setResistance [expr {[dict get $args -resistance] * 1000.0 * $width}]
  } elseif {[dict exists $args -via]} {
    [$tech findLayer [dict get $args -via]] setResistance [expr {[dict get $args -resistance] * 1000.0}]
  } else {
    error "unparsed set_layer_rc $args"
  }
}
proc set_wire_rc {args} {}
source $::env(RC_SETTINGS)
rename set_layer_rc {}
rename set_wire_rc {}
rename openroad_set_layer_rc set_layer_rc
rename openroad_set_wire_rc set_wire_rc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# every layer from M1 to the net's top wire, and every cut between them, needs a resistance
set top_level 0
foreach wire [[$block findNet $net_name] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {!$top_level} {
  error "$net_name has no special wires"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set level [$layer getRoutingLevel]
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
    set level [expr {max([[$layer getLowerLayer] getRoutingLevel], [[$layer getUpperLayer] getRoutingLevel])}]
    if {![[$layer getLowerLayer] getRoutingLevel]} continue
  } else {
    continue
  }
  if {$level >= 1 && $level <= $top_level && [$layer getResistance] <= 0} {
    error "layer [$layer getName] has no resistance"
  }
}
puts [format "M6 %.3f ohm per square, V6 %.2f ohm" [[$tech findLayer M6] getResistance] [[$tech findLayer V6] getResistance]]

# every instance at the power of the sign-off workload, with each macro's own addition and each hardened block at
# its own level's power
set power {}
set fh [open $::env(POWER_REPORT)]
gets $fh header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  error "unexpected power report header: $header"
}
while {[gets $fh line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "unparsed power report line: $line"
  }
  # the report escapes brackets in some names and not in others
  dict set power [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
}
close $fh
set added {}
foreach {master milliwatts} [concat $::env(MACRO_MW) $::env(BLOCK_MW)] {
  dict set added $master [expr {$milliwatts / 1000.0}]
}
set total 0.0
set missing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set key [string map {\\ {}} $name]
  if {[dict exists $power $key]} {
    set watts [dict get $power $key]
  } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    set watts 0.0
  } else {
    lappend missing $name
    set watts 0.0
  }
  if {[dict exists $added $master]} {
    set watts [expr {$watts + [dict get $added $master]}]
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
if {[llength $missing]} {
  error "[llength $missing] instances have no power in $::env(POWER_REPORT), such as [lrange $missing 0 4]"
}
puts [format "total power %.2f mW" [expr {$total * 1000}]]

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set voltages $reports/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltages

# worst drop at the hardened blocks, the other macros and the standard cells
set ground [expr {[[$block findNet $net_name] getSigType] eq "GROUND"}]
set worst [dict create block 0.0 macro 0.0 cell 0.0]
set where [dict create block - macro - cell -]
set fh [open $voltages]
gets $fh header
if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
  error "unexpected voltage file header: $header"
}
set kinds {}
foreach {master milliwatts} $::env(BLOCK_MW) {
  dict set kinds $master block
}
while {[gets $fh line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "unparsed voltage line: $line"
  }
  lassign $fields name terminal layer x y volts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "voltage file names an unknown instance $name"
  }
  set master [$inst getMaster]
  if {[dict exists $kinds [$master getName]]} {
    set kind block
  } elseif {[$master isBlock]} {
    set kind macro
  } else {
    set kind cell
  }
  set drop [expr {$ground ? $volts : $supply - $volts}]
  if {$drop > [dict get $worst $kind]} {
    dict set worst $kind $drop
    dict set where $kind "$name ($x, $y)"
  }
}
close $fh

set limit $::env(LIMIT_PCT)
set failures 0
set summary [open $reports/$net_name.summary.txt w]
foreach kind {block macro cell} {
  set pct [expr {100.0 * [dict get $worst $kind] / $supply}]
  set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  set text [format "ir_drop_%s_%s_pct %.3f %s %s at %s" $net_name $kind $pct $limit $verdict [dict get $where $kind]]
  puts $text
  puts $summary $text
}
close $summary
if {$failures} {
  exit 1
}
