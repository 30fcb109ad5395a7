# Routing
source flow/corners.tcl

read_db [layout_file 6_cts.odb]
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(ROUTE_OVER_MACRO_LAYER) $::env(ROUTE_OVER_MACRO_ADJUSTMENT)

# Global route
global_route -congestion_report_file [layout_file route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [macro_clock_pins]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_TOOL_ARGS)
set_dont_use $::env(HOLD_CELLS)
unset_clock_uncertainty -hold [macro_clock_pins]
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage repaired
write_hold_slacks FF 30 [layout_file repaired_hold_FF.tsv]

# Antennas. The kit's technology LEF states no antenna rules and the
# library has no diode, so this check can only confirm that nothing is
# found.
set antennas [check_antennas -report_file [layout_file route_antenna_global.rpt]]
if {$antennas > 0} {
  error "$antennas antenna violations after global route"
}

# Detailed route
detailed_route_checked route

global_connect
write_db [layout_file 7_route.odb]
write_def [layout_file 7_route.def]
