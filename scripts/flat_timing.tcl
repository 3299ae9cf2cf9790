set corner $::env(CORNER)
set mode [expr {[info exists ::env(FLAT_TIMING_MODE)] ? $::env(FLAT_TIMING_MODE) : "func"}]
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "$name $::env($name) is missing or empty"
  }
}
set reports $::env(REPORT_DIR)
file mkdir $reports

set failures 0
proc verdict {name value limit pass} {
  if {!$pass} {
    incr ::failures
  }
  puts "$name $value $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

# the kit's Liberty has timing groups on output pins, of which OpenSTA warns on every read
suppress_msg 1212

# standard cells of the three threshold voltages, then the macros, which have a typical view only
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rqc

# Taps, fillers and decaps have no Liberty and link as black boxes. Any other black box is a cell that
# would go untimed.
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne ""} continue
  set cell [get_property $inst ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend black_boxes "[get_full_name $inst] ($cell)"
  }
}
verdict cells_without_liberty [llength $black_boxes] 0 [expr {![llength $black_boxes]}]
foreach name [lrange $black_boxes 0 9] {
  puts "  $name"
}

# parasitics of the top, then of each slice copy
read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == rqc_slice" *]
if {![llength $copies]} {
  error "the top holds no copy of rqc_slice"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(SLICE_SPEF)
}
puts "parasitics of rqc and of [llength $copies] rqc_slice copies: [lmap copy $copies {get_full_name $copy}]"

source scripts/unannotated.tcl
set unannotated [unannotated_loaded_nets]
verdict unannotated_loaded_nets [llength $unannotated] 0 [expr {![llength $unannotated]}]
foreach name [lrange $unannotated 0 9] {
  puts "  $name"
}

set ::clock_tree_built 1
read_sdc [dict get {func constraints/rqc_func.sdc shift constraints/rqc_shift.sdc} $mode]
# B0 adds its hold uncertainty and transition limit
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so every register behind a gate
# would go untimed in shift. scan_en is left free here, which times the scan paths together with the rest.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Every item of check_setup fails, except a port or an endpoint that a path delay exception still times:
# the asynchronous reset pins and their synchronizers' first stages, which the SDC bounds by set_max_delay
# alone.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set items {}
set category ""
foreach line [split $setup_report \n] {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> category]} continue
  if {![regexp {^  (\S+)$} $line -> name] || $category eq ""} {
    error "unparsed line in the check_setup report: $line"
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "check_setup names $name, which is not in the netlist"
  }
  dict lappend items $category $object
}
set unconstrained {}
dict for {category objects} $items {
  set timed {}
  if {$category eq "unconstrained endpoints"} {
    foreach path_end [find_timing_paths -to $objects -group_path_count [llength $objects] -endpoint_path_count 1] {
      dict set timed [get_full_name [get_property $path_end endpoint]] 1
    }
  } elseif {[string match "input ports missing set_input_delay*" $category]} {
    foreach port $objects {
      if {[llength [find_timing_paths -from $port]]} {
        dict set timed [get_full_name $port] 1
      }
    }
  }
  foreach object $objects {
    set name [get_full_name $object]
    if {[dict exists $timed $name]} {
      puts "timed by an exception alone: $name ($category)"
    } else {
      lappend unconstrained "$name ($category)"
    }
  }
}
verdict check_setup_items_$mode [llength $unconstrained] 0 [expr {![llength $unconstrained]}]
foreach name [lrange $unconstrained 0 9] {
  puts "  $name"
}

# worst slack and paths
foreach {check side} {setup max hold min} {
  set path $reports/flat_${mode}_${corner}_$check.txt
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $path
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "no $check path in $path"
  }
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($slack) > 1e6} {
    error "no $check check timed in $mode at the $corner corner"
  }
  verdict ${check}_slack_${mode}_${corner}_ps [format %.1f $slack] 0 [expr {$slack >= 0}]
}

puts "flat timing $mode $corner: $failures failures, paths in $reports"

# The shift constraints are read in a session of their own, because OpenSTA can neither replace nor unset
# an input delay that was set against a reference pin, as every port budget here is.
if {$mode eq "func"} {
  set ::env(FLAT_TIMING_MODE) shift
  if {[catch {exec sta -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
    incr failures
  }
}
exit [expr {$failures > 0}]
