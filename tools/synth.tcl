# Synthesis of srstx with gatesyn, run by tools/tools.mk
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries, SS only. The first file sets the units, so LVT comes first and
# the macros last. The RVT buffer library is read only for the port driver
# that the constraints name.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SET_RC_TCL)

# Cells. Every flop must have a scan twin (SDFHx1 to x4, QN only), so
# DFFHQx4, negative-edge and asynchronous flops and latches are barred.
# Scan flops come from the layout. The clock gates that the RTL instantiates
# stay, and no others are inferred, so the layout's bar on ICG is left out
# here to keep its cells legal.
set layout_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
set_dont_use [concat $layout_dont_use {
  *_ASAP7_75t_R
  DFFHQx4_*
  DFFL*
  DFFASR*
  DHL*
  DLL*
  SDF*
}]

# Design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis sees no wires, skew or repair, so it aims 80 ps inside the
# period. Without this margin it builds the lanes' 24-bit phase sum as a
# ripple of full adders, 50 ps late after placement.
set_clock_uncertainty -setup 107 [get_clocks clk_core]

synthesize -stages $out_dir/stages

# Netlist and reports
write_netlist -flat -paths $out_dir/$::env(SYNTH_TOP).v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt

# Cells per unit and threshold mix. A cell's unit is the first level of its
# name, and the top's own cells count under the top.
set units [dict create]
set slvt 0
set total 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit $::env(SYNTH_TOP)
  if {[regexp {^([^./]+)[./]} $name -> first]} {
    set unit $first
  }
  dict incr units $unit
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
  incr total
}
set report [open $out_dir/units.txt w]
puts $report [format "%-28s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-28s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-28s %8d" total $total]
set slvt_share [expr {100.0 * $slvt / max($total, 1)}]
puts $report [format "%-28s %8d (%.1f%%)" slvt $slvt $slvt_share]
close $report

# The specification allows SLVT for at most 32% of the cells.
set slvt_limit 32.0
if {$slvt_share > $slvt_limit} {
  error [format "SLVT cells are %.1f%% of the netlist, over the limit of %.1f%%" $slvt_share $slvt_limit]
}
