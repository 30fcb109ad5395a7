# Placement
source flow/load.tcl

read_db [layout_file 4_scan_stitch.odb]
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Every endpoint must be timed, scan ports included
set unconstrained [layout_file place_unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $unconstrained
if {[file size $unconstrained] > 0} {
  error "Unconstrained or unclocked endpoints, see $unconstrained"
}

# Clocks stay ideal until the tree is built. Placement starts from the
# stitching placement, so that the chains keep their order by location.
global_placement -timing_driven -skip_initial_place \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Spares go in among the placed logic, and legalization makes room for them
source flow/spares.tcl

buffer_ports -inputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [layout_file place_$net.rpt]
}

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > [layout_file place_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [layout_file place_electrical.rpt]
report_design_area
report_wns -digits 1
report_tns -digits 1

# Failing endpoints by unit, the first level of the instance name
array set count {}
array set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  if {![regexp {^([^./]+)} $pin -> unit]} {
    set unit $pin
  }
  set slack [get_property $path slack]
  incr count($unit)
  if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
    set worst($unit) [list $slack [get_full_name [get_property $path startpoint]] $pin]
  }
}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}

set summary [open [layout_file place_units.rpt] w]
puts $summary [format "Cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-24s %8s %10s  %s" unit failing worst_ps "worst path"]
foreach unit [lsort [array names count]] {
  lassign $worst($unit) slack from to
  puts $summary [format "%-24s %8d %10.1f  %s -> %s" $unit $count($unit) $slack $from $to]
}
close $summary

write_db [layout_file 5_place.odb]
write_def [layout_file 5_place.def]
write_verilog [layout_file 5_place.v]
