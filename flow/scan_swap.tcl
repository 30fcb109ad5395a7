# Scan swap
source flow/load.tcl

read_db [layout_file 1_floorplan.odb]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}
set inverter [$db findMaster INVx1_ASAP7_75t_L]

set flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[scan_twin [$master getName]] eq {}} {
    lappend unknown "[$inst getName] ([$master getName])"
  } else {
    lappend flops $inst
  }
}
if {[llength $unknown] > 0} {
  error "No scan twin for [llength $unknown] registers: [lrange $unknown 0 9]"
}

# Swap. The twin is a new instance that takes over the flop's nets and name,
# since the two masters have different pins.
set swapped 0
set inverted_count 0
foreach flop $flops {
  set name [$flop getName]
  lassign [scan_twin [[$flop getMaster] getName]] twin_name inverted
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] ${name}_scan]
  set clock [[$flop findITerm CLK] getNet]
  set data [[$flop findITerm D] getNet]
  if {$clock eq "NULL" || $data eq "NULL"} {
    error "Flop $name has no clock or no data net"
  }
  if {$inverted} {
    set output [[$flop findITerm Q] getNet]
  } else {
    set output [[$flop findITerm QN] getNet]
  }
  odb::dbInst_destroy $flop

  [$twin findITerm CLK] connect $clock
  if {$inverted} {
    set inverted_data [odb::dbNet_create $block ${name}_d_n]
    set gate [odb::dbInst_create $block $inverter ${name}_d_inv]
    [$gate findITerm A] connect $data
    [$gate findITerm Y] connect $inverted_data
    [$twin findITerm D] connect $inverted_data
    incr inverted_count
  } else {
    [$twin findITerm D] connect $data
  }
  if {$output ne "NULL"} {
    [$twin findITerm QN] connect $output
  }
  [$twin findITerm SE] connect $scan_en
  $twin rename $name
  incr swapped
}
puts "Swapped $swapped flops for scan flops, $inverted_count of them behind an inverter on D"

write_db [layout_file 2_scan_swap.odb]
