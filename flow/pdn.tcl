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

# Macro grids: M5 straps across the macros' M4 supply bars, M8 straps
# across those, joined to the M9 straps above. M8 stays over the macros:
# over the rows it would lie on the rails of the other net and block their
# via stacks.
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$::env(PDN_M5_PITCH) / 4}]
add_pdn_stripe -grid macros -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset [expr {$::env(PDN_M8_PITCH) / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH)
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH)

file delete [layout_file pdn_failed_vias.rpt] [layout_file pdn_VDD.rpt] [layout_file pdn_VSS.rpt]
pdngen -failed_via_report [layout_file pdn_failed_vias.rpt]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [layout_file pdn_$net.rpt]
}

write_db [layout_file 3_pdn.odb]
