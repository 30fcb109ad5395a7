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
