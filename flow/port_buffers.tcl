# A buffer at every port that switches, as the electrical check of sign-off asks: each input port reaches only
# buffers and flops, and each output port is driven by a buffer or a flop, never by other logic. Timing repair
# may take a port's buffer away or hang logic on a port's net, and buffer_ports skips inputs under case
# analysis (scan_en, test_mode), so this proc puts a buffer at each port where logic meets it, and reports how
# many it placed. Sourced by global placement, before the placer runs, and by the resize, clock tree and global
# route stages, after their repairs and before legalization.

set ::port_buffer_cell $::env(PORT_BUFFER_CELL)
# With PORT_BUFFER_INPUTS = 1 an input port may reach buffers alone: sign-off's electrical check fails an input
# that meets a flop, such as a reset pin at its synchronizer's first stage (sign-off trial S8 of the top). The
# slice's flow leaves it unset, since its repairs already buffer every input (sign-off run S6).
set ::port_buffer_inputs [expr {[info exists ::env(PORT_BUFFER_INPUTS)] && $::env(PORT_BUFFER_INPUTS) eq "1"}]

proc port_is_buffer {iterm} {
  return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
}

# a buffer or a flop, which are what may meet a port
proc port_may_meet {iterm} {
  return [regexp {^(BUF|HB|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

proc port_buffer_master {} {
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 41 "port buffer cell $::port_buffer_cell not found"
  }
  return $master
}

# the instance pins of a net that are inputs (loads) or outputs (drivers)
proc port_pins {net direction} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the ports that need a buffer: {direction port net} for each
proc ports_without_buffer {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
      continue
    }
    set direction [$bterm getIoType]
    if {$direction eq "INPUT"} {
      set loads [port_pins $net input]
      if {[llength $loads] == 0} {
        continue
      }
      set logic [lmap iterm $loads {
        expr {($::port_buffer_inputs ? [port_is_buffer $iterm] : [port_may_meet $iterm]) ? [continue] : $iterm}
      }]
      if {[llength $logic] > 0 || [llength [$net getBTerms]] > 1} {
        lappend missing [list INPUT [$bterm getName] $net]
      }
    } elseif {$direction eq "OUTPUT"} {
      set drivers [port_pins $net output]
      if {[llength $drivers] == 0} {
        continue
      }
      set driver [lindex $drivers 0]
      # a tied output does not switch
      if {[llength $drivers] == 1 && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[llength $drivers] != 1 || ![port_may_meet $driver] || [llength [$net getBTerms]] > 1} {
        lappend missing [list OUTPUT [$bterm getName] $net]
      }
    }
  }
  return $missing
}

# the port's pin centre, where its buffer goes
proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# With place 0 the buffers are left unplaced, for the global placer to put beside their ports and loads.
proc buffer_ports_reaching_logic {{place 1}} {
  set block [ord::get_db_block]
  set master [port_buffer_master]
  set count 0
  foreach entry [ports_without_buffer] {
    lassign $entry direction name net
    set bterm [$block findBTerm $name]
    lassign [port_location $bterm] x y
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block $master port_buffer_${base}_[incr ::port_buffer_serial]]
    set inner [odb::dbNet_create $block port_net_${base}_$::port_buffer_serial]
    if {$direction eq "INPUT"} {
      # the port's net keeps the port and feeds the buffer; the logic moves to the buffer's output
      foreach iterm [port_pins $net input] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # The port keeps its net, whose name the netlist gives the port, and the buffer drives it; the logic
      # moves to the new net at the buffer's input.
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    if {$place} {
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
  global_connect
  utl::report "port buffers placed: $count"
  return $count
}

# fails the stage if a port is still without its buffer
proc check_port_buffers {} {
  set missing [ports_without_buffer]
  foreach entry [lrange $missing 0 19] {
    utl::report "port without buffer: [lrange $entry 0 1]"
  }
  if {[llength $missing] > 0} {
    utl::error FLW 42 "[llength $missing] ports without a buffer"
  }
  utl::report "every switching port has its buffer"
}
set ::port_buffer_serial 0
