# Floorplan
source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell and macro area, with the scan flops that replace the flops
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set inverter [$db findMaster INVx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    lassign $twin twin_name inverted
    set twin_master [$db findMaster $twin_name]
    set scan_area [expr {$scan_area + [master_area $twin_master] - [master_area $master]}]
    if {$inverted} {
      set scan_area [expr {$scan_area + [master_area $inverter]}]
    }
  }
}
puts [format "Cells %.1f um2, scan %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]

# Outline. The die is a 3:2 rectangle on a grid of OUTLINE_GRID, which is a
# whole number of rows and of M4 tracks, so macros flush with the core's
# north edge keep their pins on track.
set margin $::env(CORE_MARGIN)
if {$::env(DIE_AREA) ne {}} {
  set die_area $::env(DIE_AREA)
  set core_area $::env(CORE_AREA)
} else {
  set aspect $::env(DIE_ASPECT)
  set grid $::env(OUTLINE_GRID)
  set target [expr {($cell_area + $scan_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set b [expr {2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $target}]
  set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set height [expr {round($height / $grid) * $grid}]
  set width [expr {$aspect * $height}]
  set die_area [list 0 0 [format %.3f $width] [format %.3f $height]]
  set core_area [list $margin $margin [format %.3f [expr {$width - $margin}]] [format %.3f [expr {$height - $margin}]]]
}
puts "Die $die_area, core $core_area"

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_um [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Utilization %.1f%%" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_um}]]

# Macros by unit
set schedule {}
set table {}
set history {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_sched[./]} $name]} {
    lappend schedule $inst
  } elseif {[regexp {^u_table[./]} $name]} {
    lappend table $inst
  } elseif {[regexp {^u_tracker[./]} $name]} {
    lappend history $inst
  } else {
    error "Macro $name belongs to no known unit"
  }
}
if {[llength $schedule] != 4 || [llength $table] != 1 || [llength $history] != 1} {
  error "Expected 4 schedule, 1 table and 1 history macro, found\
    [llength $schedule], [llength $table] and [llength $history]"
}
foreach inst [concat $schedule $history] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    error "Macro [$inst getName] is a [[$inst getMaster] getName], not a fakeram_256x64"
  }
}
if {[[[lindex $table 0] getMaster] getName] ne "fakeram7_128x64"} {
  error "Macro [[lindex $table 0] getName] is not a fakeram7_128x64"
}

# Schedule macros in name order, so that each bank's two halves share a pair
set schedule [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $schedule]

# Macro row. Each pair faces a shared channel: the west macro is mirrored so
# that its pins, on its west edge in the LEF, face east. Pairs stand back to
# back two halos apart, so no row is left between them.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

proc place_pair {west east x} {
  global core_y1 channel
  set west_width [[$west getMaster] getWidth]
  $west setOrient MY
  $west setLocation $x [expr {$core_y1 - [[$west getMaster] getHeight]}]
  $west setPlacementStatus FIRM
  set east_x [expr {$x + $west_width + $channel}]
  $east setOrient R0
  $east setLocation $east_x [expr {$core_y1 - [[$east getMaster] getHeight]}]
  $east setPlacementStatus FIRM
  return [expr {$east_x + [[$east getMaster] getWidth]}]
}

set pair_x $core_x0
set channels {}
foreach {west east} $schedule {
  lappend channels [list $west $east]
  set pair_end [place_pair $west $east $pair_x]
  set pair_x [expr {$pair_end + 2 * $halo}]
}
set gap_x0 $pair_end

set table_inst [lindex $table 0]
set history_inst [lindex $history 0]
set table_pair_width [expr {[[$table_inst getMaster] getWidth] + $channel + [[$history_inst getMaster] getWidth]}]
set gap_x1 [expr {$core_x1 - $table_pair_width}]
place_pair $table_inst $history_inst $gap_x1
lappend channels [list $table_inst $history_inst]

foreach inst [concat $schedule $table $history] {
  set box [$inst getBBox]
  puts [format "Macro %-32s %-16s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Rows, taps and keep-outs
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Channels keep room for the hold buffers that the macro inputs need after
# the clock tree, so the placer may fill them only partly. The blockage
# stops short of the end caps, which the legalizer refuses under it.
set endcap [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]
set site [[lindex [$block getRows] 0] getSpacing]
foreach pair $channels {
  lassign $pair west east
  set row_start [expr {$core_x0 + (([[$west getBBox] xMax] + $halo - $core_x0 + $site - 1) / $site) * $site}]
  set row_end [expr {$core_x0 + (([[$east getBBox] xMin] - $halo - $core_x0) / $site) * $site}]
  set bottom [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set blockage [odb::dbBlockage_create $block [expr {$row_start + $endcap}] $bottom \
    [expr {$row_end - $endcap}] $core_y1]
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# Pins from the pin-order file
set south {}
set north {}
set pin_file [open $::env(PIN_ORDER_FILE)]
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge pin
  lappend $edge $pin
}
close $pin_file

set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set track [expr {double([[[$db getTech] findLayer $::env(IO_PLACER_V)] getPitch]) / $dbu}]

set south_span [expr {double($core_x1 - $core_x0) / $dbu}]
set south_pitch [expr {floor($south_span / [llength $south] / $track) * $track}]
set south_x [expr {double($core_x0 + $core_x1) / 2 / $dbu - ([llength $south] - 1) * $south_pitch / 2}]
foreach pin $south {
  place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -location [list $south_x 0] -force_to_die_boundary
  set south_x [expr {$south_x + $south_pitch}]
}

# North pins stand in the gap between the schedule and table macros, with
# the clock at its centre.
set north_pitch $::env(NORTH_PIN_PITCH)
set middle [lsearch -exact $north clk_core]
set gap_centre [expr {double($gap_x0 + $gap_x1) / 2 / $dbu}]
set north_x [expr {$gap_centre - $middle * $north_pitch}]
foreach pin $north {
  place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -location [list $north_x $die_height] -force_to_die_boundary
  set north_x [expr {$north_x + $north_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Ports missing from $::env(PIN_ORDER_FILE): $unplaced"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db [layout_file 1_floorplan.odb]
