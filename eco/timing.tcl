set out $::env(BUILD_DIR)
set mode $::env(ECO_MODE)
read_db $out/final.odb
source flow/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# one mode as sign-off reads it, with the B0 limits
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
read_sdc eco/b0.sdc

set stage b0_$mode
source flow/report.tcl
source flow/corner_report.tcl
set reports $out/reports
report_check_types -max_slew -max_capacitance -digits 1 > $reports/${stage}_electrical.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $reports/${stage}_electrical.txt

# The specification's 90 ps bounds cell-driven data nets. The timer holds every pin to the design's limit, clock pins
# too, so the pins are sorted here by their net: a clock net, a net driven by an input port, or a data net.
proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK"} { return clock }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return port }
  }
  return data
}
set kinds {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set kind [net_kind $net]
  foreach iterm [$net getITerms] {
    dict set kinds "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" $kind
  }
  foreach port [$net getBTerms] {
    dict set kinds [$port getName] $kind
  }
}

# every pin's slew, listed by a limit of zero
set_max_transition 0 [current_design]
set summary [open $out/${stage}_summary.txt a]
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -digits 1 -no_line_splits
  set text [sta::redirect_string_end]
  set worst {clock 0 port 0 data 0}
  set worst_pin {clock - port - data -}
  set over 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+([0-9.]+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} continue
    if {![dict exists $kinds $pin]} { utl::error FLW 70 "no net found for pin $pin" }
    set kind [dict get $kinds $pin]
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
      dict set worst_pin $kind $pin
    }
    if {$kind eq "data" && $slew > 90} { incr over }
  }
  foreach kind {data clock port} {
    puts $summary [format "slew_%s_%s_ps %.1f %s" $kind $corner [dict get $worst $kind] [dict get $worst_pin $kind]]
  }
  puts $summary "slew_data_over_90ps_$corner $over"
}
close $summary
