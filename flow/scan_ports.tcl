# The top's own chains run in bands across the whole width, while the floorplan puts every scan pin below the
# west strip. Once a chain is stitched, its scan_in and scan_out pins move along the south edge to below the
# chain's first and last flop, which stand low in their band, so that the functional paths from the east
# strip's chain ends no longer cross the die (run R24, -321.1 ps at scan_out[19]). The pins keep their layer
# and size and stay on their tracks, at least four tracks from any other pin.
proc place_scan_port {bterm x} {
  set block [ord::get_db_block]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridX] 0]
  set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
  set spacing [expr {4 * $pitch}]

  set taken {}
  foreach other [$block getBTerms] {
    if {$other eq $bterm} continue
    foreach other_pin [$other getBPins] {
      foreach other_box [$other_pin getBoxes] {
        if {[$other_box yMin] == [$box yMin] && [$other_box getTechLayer] eq $layer} {
          lappend taken [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
        }
      }
    }
  }

  # nearest free track, alternately east and west of the wanted one
  set die [$block getDieArea]
  set wanted [expr {$origin + round(($x - $origin) / double($pitch)) * $pitch}]
  set free 0
  for {set step 0} {$step < 2000} {incr step} {
    set centre [expr {$wanted + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $pitch}]
    if {$centre - $width / 2 < [$die xMin] || $centre + $width / 2 > [$die xMax]} continue
    set free 1
    foreach other $taken {
      if {abs($other - $centre) < $spacing} {
        set free 0
        break
      }
    }
    if {$free} break
  }
  if {!$free} {
    utl::error FLW 80 "no free track on the south edge for [$bterm getName]"
  }

  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$centre - $width / 2}] $y0 [expr {$centre - $width / 2 + $width}] $y1
  $bpin setPlacementStatus PLACED
}

proc place_scan_ports {chain first last} {
  set block [ord::get_db_block]
  foreach {port flop} [list scan_in $first scan_out $last] {
    set box [$flop getBBox]
    place_scan_port [$block findBTerm "$port\[$chain\]"] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
