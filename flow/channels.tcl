# Soft blockages mark the top's channel rows, which hold repeaters only. The detailed placer ignores soft
# blockages and can legalize logic into them (design review DR24), so after it has placed every cell the
# repeaters there are locked, the channels turn hard for a second pass that moves the rest out, and then
# both are put back.
proc detailed_placement_outside_channels {} {
  detailed_placement
  set block [ord::get_db_block]
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend channels [$blockage getBBox]
    }
  }
  if {![llength $channels]} return

  set locked {}
  set logic 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach channel $channels {
      if {[$box xMin] >= [$channel xMax] || [$box xMax] <= [$channel xMin] ||
          [$box yMin] >= [$channel yMax] || [$box yMax] <= [$channel yMin]} continue
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      } else {
        incr logic
      }
      break
    }
  }
  utl::report "channels: [llength $locked] repeaters kept, $logic logic cells to move out"
  if {$logic == 0} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    return
  }

  # A flop of the slices' status reports can stand deeper in a channel than the placer's default search of about
  # 27 um reaches (33 um on placement P17).
  set hard {}
  foreach channel $channels {
    lappend hard [odb::dbBlockage_create $block [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]]
  }
  detailed_placement -max_displacement {150 100}
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
