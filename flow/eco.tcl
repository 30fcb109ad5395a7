# Hold repair on extracted parasitics
source flow/corners.tcl

read_db [layout_file 7_route.odb]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# Parasitics of the routed layout, extracted from its DEF (flow/extract.tcl)
foreach corner $corners {
  read_spef -corner $corner [layout_file 7_route.spef]
  read_spef -name capture_$corner [layout_file 7_route.spef]
  set capture_spef($corner) capture_$corner
}
set ::clock_tree_built 1
read_constraints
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

# Output buffers. An output named in PORT_BUFFERED_OUTPUTS is driven by a
# gate rather than a register, so it gets a buffer of its own at its pin,
# kept from later repairs.
if {[info exists ::env(PORT_BUFFERED_OUTPUTS)]} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach port $::env(PORT_BUFFERED_OUTPUTS) {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set buffer [insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $::env(PORT_BUFFER_CELL) \
                  -buffer_name ${port}_buffer -net_name ${port}_logic -location $location]
    set_dont_touch $buffer
    puts "Output $port: [get_full_name $buffer] at its pin"
  }
}

# Repair. The margin is the target at FF plus the largest gap seen between
# this extraction and sign-off's.
global_route -start_incremental
repair_hold eco $::env(ECO_HOLD_MARGIN)


# Mean clock arrival. A change of placement gives the tree builder another
# tree, and the chip was balanced to the mean arrival of release 1.0 at the
# registers. A clock that arrives early gets one buffer ahead of its root,
# the cell of the trim list that comes closest at SS and FF. The mean is
# taken as the constraints take it for the port budgets.
proc scene_means {clock} {
  set means {}
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    dict set means $scene [::clock_arrival::mean $pins]
  }
  return $means
}

proc pin_arrival {pin scene} {
  sta::with_output_to_variable text {
    report_arrival -scene $scene -digits 6 $pin
  }
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

foreach {clock target_ss target_ff} $::env(CLOCK_ARRIVAL_TARGETS) {
  set means [scene_means $clock]
  set miss_ss [expr {[dict get $means SS] - $target_ss}]
  set miss_ff [expr {[dict get $means FF] - $target_ff}]
  set worst [expr {max(abs($miss_ss), abs($miss_ff))}]
  puts [format "Mean arrival of %s: %+.1f ps at SS, %+.1f ps at FF against release 1.0" $clock $miss_ss $miss_ff]
  if {$worst <= $::env(CLOCK_ARRIVAL_TOLERANCE) || $miss_ss > 0 || $miss_ff > 0} {
    continue
  }
  set port_net [[$block findBTerm $clock] getNet]
  set first [lindex [$port_net getITerms] 0]
  set first_pin [get_pins "[[$first getInst] getName]/[[$first getMTerm] getName]"]
  set before_ss [pin_arrival $first_pin SS]
  set before_ff [pin_arrival $first_pin FF]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set location [lmap value [[$first getInst] getLocation] {expr {$value / $dbu}}]
  set trim [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell [lindex $::env(CLOCK_TRIM_CELLS) 0] \
              -buffer_name ${clock}_trim -net_name ${clock}_trim -location $location]
  set trim [$block findInst [get_full_name $trim]]
  set best {}
  foreach cell $::env(CLOCK_TRIM_CELLS) {
    $trim swapMaster [[ord::get_db] findMaster $cell]
    set left [expr {max(abs($miss_ss + [pin_arrival $first_pin SS] - $before_ss),
                        abs($miss_ff + [pin_arrival $first_pin FF] - $before_ff))}]
    if {$best eq {} || $left < [lindex $best 1]} {
      set best [list $cell $left]
    }
  }
  lassign $best cell left
  if {$left >= $worst} {
    remove_root_delay $trim
    continue
  }
  $trim swapMaster [[ord::get_db] findMaster $cell]
  $trim setDoNotTouch 1
  set means [scene_means $clock]
  puts [format "Mean arrival of %s with %s ahead of its root: %+.1f ps at SS, %+.1f ps at FF" $clock $cell \
    [expr {[dict get $means SS] - $target_ss}] [expr {[dict get $means FF] - $target_ff}]]
}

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
write_def [layout_file 8_eco.def]
