# Finishing
source flow/corners.tcl

read_db [layout_file 8_eco.odb]

# Fill. Only the plain fillers are used: the decap cells carry M1
# obstructions that the router has not seen.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final checks: router rules, antennas and both supplies
set drc_report [layout_file finish_drc.rpt]
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "$violations routing rule violations, see $drc_report"
}

set antennas [check_antennas -report_file [layout_file finish_antenna.rpt]]
if {$antennas > 0} {
  error "$antennas antenna violations"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [layout_file finish_$net.rpt]
}

# Final database, layout and netlist. The netlist leaves out the fillers
# and taps, which have no logic.
write_db [layout_file 9_finish.odb]
write_def [layout_file final.def]
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [layout_file final.v]
