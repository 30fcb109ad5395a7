# Timing of the final layout on its extracted parasitics, one corner a session
source flow/corners.tcl

read_db [layout_file 9_finish.odb]

set corner $::env(TIMING_CORNER)
read_spef [layout_file final.spef]

# The constraints come after the parasitics, so that the port budgets count
# from the mean clock arrival of the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set summary [open [layout_file timing_$corner.rpt] w]
report_stage timing

puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]

# Skew and insertion delay of the clocks
sta::with_output_to_variable skew {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
}
puts $summary $skew

# Slew at every pin of the clock networks
set clock_slew 0.0
set clock_slew_pin {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set clock_slew_pin [get_full_name $pin]
    }
  }
}
puts $summary [format "largest clock slew %.1f ps at %s" $clock_slew $clock_slew_pin]

sta::with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $summary "slew, capacitance and fanout violators: [regexp -all -line {\(VIOLATED\)} $electrical]"
close $summary
