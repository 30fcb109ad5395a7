# Hold repair on extracted parasitics
source flow/corners.tcl

read_db [layout_file 7_route.odb]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [layout_file eco.spef]
foreach corner $corners {
  read_spef -corner $corner [layout_file eco.spef]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage eco_extracted
write_hold_slacks FF 30 [layout_file eco_extracted_hold_FF.tsv]

# Cells as routed
set block [ord::get_db_block]
array set routed {}
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair. The margin is the target at FF plus the largest gap seen between
# this extraction and sign-off's.
global_route -start_incremental
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [macro_clock_pins]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_TOOL_ARGS)
set_dont_use $::env(HOLD_CELLS)
unset_clock_uncertainty -hold [macro_clock_pins]
detailed_placement
check_placement -verbose

# Nets of every cell that is new, resized or moved lose their wires, and
# are routed again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)]
      && $routed($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, [llength $nets] nets routed again"
global_route -end_incremental
detailed_route_checked eco

global_connect
write_db [layout_file 8_eco.odb]
