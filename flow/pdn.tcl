# Power grid
source flow/load.tcl

read_db [layout_file 2_scan_swap.odb]

# The platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RESISTANCE)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and M9 straps, with via stacks between them. Each stack
# is kept to two cuts a layer at the V8 pitch, which also clears the V6
# spacing rule, so that it takes few signal tracks on M3 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $::env(PDN_STACK_CUTS) \
  -cut_pitch $::env(PDN_CUT_PITCH)

# Macro grids: M5 straps across the macros' M4 supply bars, wide M8 straps
# across those, joined to the M9 straps above. Over the rows the M8 straps
# are drawn after pdngen, below. The stacks from M5 to M8 are kept to a few
# rows of cuts, because their M6 pads may be at most 0.64 um tall (M6.W.2).
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$::env(PDN_M5_PITCH) / 4}]
add_pdn_stripe -grid macros -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset [expr {$::env(PDN_M8_PITCH) / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH) \
  -max_rows $::env(PDN_MACRO_STACK_ROWS)
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH)

file delete [layout_file pdn_failed_vias.rpt] [layout_file pdn_VDD.rpt] [layout_file pdn_VSS.rpt]
pdngen -failed_via_report [layout_file pdn_failed_vias.rpt]

# Core M8 straps. With M8 in the core grid, pdngen drops the via stacks
# of every rail that no M8 strap covers (PDN-0179), so the straps are drawn
# here instead. Each lies on a rail of its own net and is narrow enough to
# clear the other net's stacks 0.27 um away. It joins the grid through the
# M8 pads of the stacks on its rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set strap_width [expr {round($::env(PDN_M8_CORE_WIDTH) * $dbu)}]
set strap_pitch [expr {round($::env(PDN_M8_CORE_PITCH) * $dbu)}]
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set every [expr {$strap_pitch / $rail_pitch}]

foreach net {VDD VSS} phase [list 0 [expr {$every / 2}]] {
  set net_object [$block findNet $net]
  set rails {}
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  set rail_rows [lsort -integer -unique [lmap rail $rails {lindex $rail 0}]]
  set chosen {}
  for {set index $phase} {$index < [llength $rail_rows]} {incr index $every} {
    dict set chosen [lindex $rail_rows $index] 1
  }

  # Rail segments that abut become one strap
  set spans {}
  foreach rail [lsort -integer -index 2 $rails] {
    lassign $rail y0 y1 x0 x1
    if {![dict exists $chosen $y0]} {
      continue
    }
    set key [list $y0 $y1]
    if {[dict exists $spans $key] && [lindex [dict get $spans $key] end end] >= $x0} {
      set segments [dict get $spans $key]
      lset segments end end [expr {max($x1, [lindex $segments end end])}]
      dict set spans $key $segments
    } else {
      dict lappend spans $key [list $x0 $x1]
    }
  }

  set swire [odb::dbSWire_create $net_object ROUTED]
  set count 0
  dict for {key segments} $spans {
    lassign $key y0 y1
    set centre [expr {($y0 + $y1) / 2}]
    foreach segment $segments {
      lassign $segment x0 x1
      odb::dbSBox_create $swire $m8 $x0 [expr {$centre - $strap_width / 2}] \
        $x1 [expr {$centre + $strap_width / 2}] STRIPE
      incr count
    }
  }
  puts "$net: $count M8 strap segments on [dict size $chosen] rails"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [layout_file pdn_$net.rpt]
}

write_db [layout_file 3_pdn.odb]
