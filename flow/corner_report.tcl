# slack at each corner
set summary [open $out/${stage}_summary.txt a]
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s_wns_%s_ps %.1f" $check $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $summary [format "%s_tns_%s_ps %.1f" $check $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/${stage}_hold.txt

# insertion delay and skew of the tree at each corner
foreach corner [sta::scenes] {
  sta::redirect_string_begin
  report_clock_latency -scenes $corner
  set latency [sta::redirect_string_end]
  set fh [open $reports/${stage}_clock_$corner.txt w]
  puts $fh $latency
  close $fh
  if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n\s*([-0-9.]+)\s+skew} $latency -> early late skew]} {
    puts $summary [format "clock_latency_%s_ps %.1f %.1f" $corner $early $late]
    puts $summary [format "clock_skew_%s_ps %.1f" $corner $skew]
  }
}

# buffers added by the tree and by repair
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
# pins over the slew limit on this stage's wires, the worst as a multiple of the limit
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary [format "slew_worst_over_limit %.3f" [expr {1.0 - [sta::max_slew_check_slack_limit]}]]
puts $summary "clock_buffers $clock_buffers"
puts $summary "hold_buffers $hold_buffers"
close $summary
