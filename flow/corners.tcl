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

# Constraints of the functional mode, and of the capture mode as a scene at
# each corner for the last hold repair, so that it sees the test controls
# that capture times. Capture has nanoseconds of setup to spare, yet with
# its scenes loaded the setup repair on global routes gave up 10 ps at SS on
# one layout. Parasitics read from a file are named for each capture scene
# by capture_spef.
set modes {func}
proc read_constraints {} {
  set_mode func
  read_sdc $::env(SDC_FILE)
}

proc add_capture_mode {} {
  read_sdc -mode capture $::env(CAPTURE_SDC_FILE)
  foreach corner $::corners {
    set spef {}
    if {[info exists ::capture_spef($corner)]} {
      set spef [list -spef $::capture_spef($corner)]
    }
    define_scene capture_$corner -mode capture \
      -liberty [concat $::env(${corner}_LIB_FILES) $::env(${corner}_DRIVER_LIB_FILES)] {*}$spef
  }
  set_mode func
  set ::modes {func capture}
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
  if {"capture" in $::modes} {
    foreach corner $::corners {
      report_checks -path_delay min -corner capture_$corner -group_path_count 10 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > [layout_file ${stage}_capture_hold_$corner.rpt]
      puts [format "%s capture %s: setup WNS %.1f, hold WNS %.1f TNS %.1f (ps)" $stage $corner \
        [worst_slack -max -corner capture_$corner] [worst_slack -min -corner capture_$corner] \
        [total_negative_slack -min -corner capture_$corner]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [layout_file ${stage}_electrical.rpt]
  report_design_area
}

# Hold of the test controls in capture, repaired at the root of each tree.
# Delay cells go between the port's buffer and the tree, so that every pin
# of the tree gets the same delay and no leaf needs a cell of its own. The
# delay also reaches the reset pins' paths of functional mode, which are
# bounded from the pin, so a cell that takes their setup slack under the
# margin is taken out again, and the hold repair that follows mends what is
# left at the pin itself.
# Worst slack of the paths from a port, setup with max and hold with min
proc port_slack {port path_delay} {
  set worst {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay $path_delay -sort_by_slack \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc remove_root_delay {delay} {
  set above [[$delay findITerm A] getNet]
  set below [[$delay findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $above
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $below
}

proc repair_test_roots {margin setup_margin} {
  set block [ord::get_db_block]
  foreach port $::env(TEST_ROOT_PORTS) {
    set port_net [[$block findBTerm $port] getNet]
    set port_buffer {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer eq {} || [llength [$port_net getITerms]] != 1} {
      error "$port has no buffer of its own"
    }
    set inserted 0
    while {[set hold [port_slack $port min]] < $margin && $inserted < $::env(TEST_ROOT_MAX_CELLS)} {
      set cell [lindex $::env(TEST_ROOT_CELLS) [expr {$margin - $hold > $::env(TEST_ROOT_STEP) ? 1 : 0}]]
      set root [[$port_buffer findITerm Y] getNet]
      set kept [expr {[$root isDoNotTouch] || [$port_buffer isDoNotTouch]}]
      $root setDoNotTouch 0
      $port_buffer setDoNotTouch 0
      set delay [insert_buffer -net [get_nets [$root getName]] -buffer_cell $cell \
                   -buffer_name ${port}_root_delay -net_name ${port}_root]
      set delay [$block findInst [get_full_name $delay]]
      if {[port_slack $port max] < $setup_margin} {
        remove_root_delay $delay
        set delay {}
      }
      if {$kept} {
        $port_buffer setDoNotTouch 1
        [[$port_buffer findITerm Y] getNet] setDoNotTouch 1
        if {$delay ne {}} {
          $delay setDoNotTouch 1
          [[$delay findITerm Y] getNet] setDoNotTouch 1
        }
      }
      if {$delay eq {}} {
        break
      }
      incr inserted
    }
    puts [format "Root of %s: %d delay cells, hold %.1f ps, setup %.1f ps" $port $inserted \
      [port_slack $port min] [port_slack $port max]]
  }
}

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

# Hold of both modes on extracted parasitics. The capture scenes join once
# setup is repaired, and the test controls are mended at their roots before
# one hold repair sees both modes. On estimated wires the capture scenes
# need estimate_parasitics again, which in an incremental global route gave
# a picture that the repair had already mended and doubled its buffers, so
# the stage on global routes repairs functional hold alone.
proc repair_hold {stage margin} {
  add_capture_mode
  report_stage ${stage}_capture
  set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [macro_clock_pins]
  unset_dont_use $::env(HOLD_CELLS)
  repair_test_roots $margin $::env(TEST_ROOT_SETUP_MARGIN)
  repair_timing -hold -hold_margin $margin {*}$::env(HOLD_TOOL_ARGS)
  set_dont_use $::env(HOLD_CELLS)
}
