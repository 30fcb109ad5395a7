# Finishing
source flow/corners.tcl
source flow/route_check.tcl

read_db [layout_file 8_eco.odb]
set block [ord::get_db_block]

# Parasitics of the repaired layout, extracted from its DEF. A change of
# threshold voltage keeps every cell's outline and pins, so no wire moves
# after this and the slack below is the final one.
foreach corner $corners {
  read_spef -corner $corner [layout_file 8_eco.spef]
}
set ::clock_tree_built 1
read_constraints
report_stage finish_extracted

# Threshold voltage. Repairs took cells to SLVT on paths that have setup
# slack to spare after routing, and an SLVT flop takes twice an LVT flop's
# power at the workload. Those cells go back to LVT, the cells with the most
# slack first, in batches that are halved until the worst setup slack stays
# above its margin and the worst hold slack where the repair left it. The
# bounds on the reset pins and crossings keep at least the slack they had.
# Only the functional scenes are timed for this, since capture has
# nanoseconds of setup to spare and a slower cell only adds hold.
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

# Worst setup slack at SS of the paths that the clocks time, which leaves
# out the bounds on the reset pins and the crossings
proc register_setup_slack {} {
  set worst {}
  foreach group {clk_core clk_meas} {
    foreach path [find_timing_paths -path_delay max -corner SS -path_group $group -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc swap_batch {batch} {
  set undo {}
  foreach inst $batch {
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster [lvt_twin $inst]
  }
  if {[register_setup_slack] >= $::env(VT_RECOVERY_MARGIN) && [worst_slack -max -corner SS] >= $::setup_floor
      && [worst_slack -min -corner FF] >= $::hold_floor} {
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
set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [worst_slack -min -corner FF])}]
set setup_floor [expr {min($::env(VT_RECOVERY_MARGIN), [worst_slack -max -corner SS])}]
set recovered 0
for {set first 0} {$first < [llength $candidates]} {incr first 500} {
  incr recovered [swap_batch [lrange $candidates $first [expr {$first + 499}]]]
}
puts "Threshold voltage: $recovered of [llength $candidates] SLVT cells with setup slack over\
  $::env(VT_RECOVERY_MARGIN) ps back to LVT"
report_stage finish_lvt


# Fill. Only the plain fillers are used: the decap cells carry M1
# obstructions that the router has not seen.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final checks: router rules, antennas and both supplies
check_route_rules [layout_file finish_drc.rpt]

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
