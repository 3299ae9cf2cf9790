# Hold repair with the kit's hold buffers where a level names them (HOLD_CELLS). At the slow corner an
# HB4xp67 gives about 85 ps against the 27 ps of a BUFx2, in 1.4 times its area, so an ingress input that needs
# about 45 ps takes one cell where it took three to five BUFx2, which had filled 70 to 78% of the area beside the
# ingress pins (run R27). The weak hold buffers stay barred from every other repair.
proc repair_hold {margin} {
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PCT)
  if {$::env(HOLD_CELLS) ne ""} {
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
}
