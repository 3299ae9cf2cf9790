# Supply stripes kept clear of the hardened blocks' edges.
#
# The top's M7 VSS straps at x = 227.448 to 227.992 um straddle the slices' east edge (227.616 um), and pdngen
# starts the east strip's M6 VSS stripes at their vias, 0.104 um outside the slices. Of the slices' 235 M6 line-bus
# pins, those within 0.1 um in y of such a stripe cannot be reached on M6: the router drops each to M5 and M4 at the
# slice's edge, against the slice's obstructions and its neighbouring M4 pins. 283 of run R34's 388 router
# violations stand there, on the nets of 101 such pins (trial T9, which read the shapes at each marker). The VDD
# stripes start at 228.088 um and none of the pins facing them has a violation.
#
# clear_supply_beside_blocks cuts the supply nets' shapes on the given layer back to the clearance from a listed
# block's east or west edge, beside the block, removes the supply vias on those shapes within the clearance, and
# returns the rows that it cut (y range and band, database units). A block pin on that layer beside one of them needs
# its first via outside the block on the next track, 0.108 um out with its pad, and the layer's wide-metal spacing
# (0.072 um) beyond that, so 0.25 um of clearance is enough.

proc clear_supply_beside_blocks {instances layer_name clearance} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 80 "no layer $layer_name"
  }
  set gap [expr {round($clearance * $dbu)}]

  # bands beside each block's east and west edges: {x_low x_high y_low y_high side edge}
  set bands {}
  foreach name $instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 81 "no instance $name"
    }
    set box [$inst getBBox]
    set xl [$box xMin]
    set xh [$box xMax]
    set yl [$box yMin]
    set yh [$box yMax]
    lappend bands [list $xh [expr {$xh + $gap}] $yl $yh east $xh]
    lappend bands [list [expr {$xl - $gap}] $xl $yl $yh west $xl]
  }

  # Shapes that start or end in a band are cut back to its far side. Shapes that run across the edge, in the
  # block's margin outside its obstructions, have no end there and stay. Vias with a shape on the layer are then
  # removed where they stand in a band on a row that was cut.
  set cut_rows {}
  set cut 0
  set removed 0
  set supplies {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 82 "no supply net $net_name"
    }
    lappend supplies $net
  }
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        set x1 [$sbox xMin]
        set x2 [$sbox xMax]
        set y1 [$sbox yMin]
        set y2 [$sbox yMax]
        foreach band $bands {
          lassign $band bx1 bx2 by1 by2 side edge
          if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} continue
          if {$x1 < $edge && $x2 > $edge} continue
          set shape [$sbox getWireShapeType]
          lappend cut_rows [list $y1 $y2 $bx1 $bx2]
          odb::dbSBox_destroy $sbox
          if {$side eq "east"} {
            set x1 $bx2
          } else {
            set x2 $bx1
          }
          if {$x1 < $x2} {
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
          }
          incr cut
          break
        }
      }
    }
  }
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
        foreach row $cut_rows {
          lassign $row y1 y2 bx1 bx2
          if {[$sbox xMax] <= $bx1 || [$sbox xMin] >= $bx2 || [$sbox yMin] < $y1 || [$sbox yMax] > $y2} continue
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
  utl::report "supply clearance: $cut $layer_name shapes cut and $removed vias removed within $clearance um of the blocks' edges"
  return $cut_rows
}

# Block pins on the layer whose y range comes within reach of a cleared shape: their nets are routed again.
proc nets_of_pins_beside {instances layer_name rows reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  set nets {}
  foreach name $instances {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set on_layer 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq $layer_name} { set on_layer 1 }
        }
      }
      if {!$on_layer} continue
      set box [$iterm getBBox]
      foreach row $rows {
        lassign $row y1 y2
        if {[$box yMax] + $margin > $y1 && [$box yMin] - $margin < $y2} {
          dict set nets [$net getName] 1
          break
        }
      }
    }
  }
  return [dict keys $nets]
}
