# Routing of the 1.3 change with every other net held, in a scratch session
source flow/load.tcl

read_def [layout_file eco_patched.def]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set channel [open [layout_file eco_nets.txt]]
set names [lsearch -all -inline -not [split [string trim [read $channel]] \n] #*]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "$name is missing or still routed"
  }
  set changed($name) 1
}

# Held nets. The router moves other nets' wires to make way, whatever
# their dont_touch or wire type says (and FIXED wires stall it), but it
# never touches a special net. Every other net becomes special here, its
# wire turned into special shapes of the same geometry.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set rules {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists changed([$net getName])]} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules [$net getNonDefaultRule]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held nets: $held, nets to route: [llength $names]"

# A special net loses the wider spacing of its non-default rule, and the
# first route put new wires as close to the clk_meas root as the layer
# allows. The changed nets take the clock nets' rule for this route, which
# keeps them that far from every net, and leave it before the DEF is written.
set rules [lsort -unique $rules]
if {[llength $rules] != 1} {
  error "[llength $rules] non-default rules on the held nets, one expected"
}
set rule [lindex $rules 0]
foreach name $names {
  [$block findNet $name] setNonDefaultRule $rule
}

# The new wires stay on M5 and below, so that V5 and every layer from M6
# up keep 1.2's masks
set top_layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route
detailed_route -output_drc [layout_file eco_route_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "$name was not routed"
  }
  $net setNonDefaultRule NULL
}
if {[llength [$block getInsts]] != $cells_before} {
  error "routing added or removed cells"
}
write_def [layout_file eco_routed.def]
