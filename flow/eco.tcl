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
proc footprint {inst} {
  regsub {_(L|SL)$} [[$inst getMaster] getName] {} cell
  return [list $cell [$inst getLocation]]
}

array set routed {}
foreach inst [$block getInsts] {
  set routed([$inst getName]) [footprint $inst]
}

# Repair. The margin is the target at FF plus the largest gap seen between
# this extraction and sign-off's.
global_route -start_incremental
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [macro_clock_pins]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_TOOL_ARGS)
set_dont_use $::env(HOLD_CELLS)

# Threshold voltage. Repairs took cells to SLVT on paths that have setup
# slack to spare after routing, and an SLVT flop takes twice an LVT flop's
# power at the workload. Those cells go back to LVT, the cells with the most
# slack first, in batches that are halved until the worst setup slack stays
# above its margin and the worst hold slack where the repair left it.
proc lvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_SL$} $name {_L} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc inst_slack {inst} {
  set slack {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set value [get_property $pin slack_max]
    if {$value ne "" && ($slack eq {} || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

proc swap_batch {batch} {
  set undo {}
  foreach inst $batch {
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster [lvt_twin $inst]
  }
  if {[worst_slack -max] >= $::env(VT_RECOVERY_MARGIN) && [worst_slack -min] >= $::hold_floor} {
    return [llength $batch]
  }
  foreach entry $undo {
    lassign $entry inst master
    $inst swapMaster $master
  }
  if {[llength $batch] == 1} {
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  return [expr {[swap_batch [lrange $batch 0 [expr {$half - 1}]]] + [swap_batch [lrange $batch $half end]]}]
}

set candidates {}
foreach inst [$block getInsts] {
  if {[lvt_twin $inst] ne "NULL" && ![$inst isDoNotTouch]} {
    set slack [inst_slack $inst]
    if {$slack ne {} && $slack > $::env(VT_RECOVERY_MARGIN)} {
      lappend candidates [list $slack $inst]
    }
  }
}
set candidates [lmap entry [lsort -real -decreasing -index 0 $candidates] {lindex $entry 1}]
set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [worst_slack -min])}]
set recovered 0
for {set first 0} {$first < [llength $candidates]} {incr first 500} {
  incr recovered [swap_batch [lrange $candidates $first [expr {$first + 499}]]]
}
puts "Threshold voltage: $recovered of [llength $candidates] SLVT cells with setup slack over\
  $::env(VT_RECOVERY_MARGIN) ps back to LVT"
report_stage eco_lvt

unset_clock_uncertainty -hold [macro_clock_pins]
detailed_placement
check_placement -verbose

# Nets of every cell that is new, resized or moved lose their wires, and
# are routed again. A change of threshold voltage keeps the layout.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && $routed($name) eq [footprint $inst]} {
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
