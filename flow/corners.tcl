# Kit views at the slow and fast corners, read by the stages after placement
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# A session holds both corners, so that hold is repaired at FF without
# losing setup at SS. A stage that reports one corner alone sets
# TIMING_CORNER to SS or FF.
if {[info exists ::env(TIMING_CORNER)] && $::env(TIMING_CORNER) ne {}} {
  set corners [list $::env(TIMING_CORNER)]
} else {
  set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(${corner}_LIB_FILES) $::env(${corner}_DRIVER_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

proc layout_file {name} {
  file mkdir $::env(LAYOUT_DIR)
  return [file join $::env(LAYOUT_DIR) $name]
}

# Timing of a stage's database at each corner of the session
proc report_stage {stage} {
  foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 1 > [layout_file ${stage}_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 1 > [layout_file ${stage}_hold_$corner.rpt]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [layout_file ${stage}_electrical.rpt]
  report_design_area
}

# Hold slack of every endpoint under a limit at one corner, a line each,
# for comparison with sign-off's
proc write_hold_slacks {corner limit file} {
  set out [open $file w]
  puts $out "endpoint\tslack_ps"
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    puts $out [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $out
}

# Clock pins of the macros, whose inputs are repaired for hold further than
# elsewhere by a larger hold uncertainty there, between the repair's calls
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/clk"]
    }
  }
  return $pins
}

# Detailed route of a stage, which must leave no antenna violation
proc detailed_route_checked {stage} {
  detailed_route -output_drc [layout_file ${stage}_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set antennas [check_antennas -report_file [layout_file ${stage}_antenna.rpt]]
  if {$antennas > 0} {
    error "$antennas antenna violations after detailed route, stage $stage"
  }
}
