# Scan chains and the scan_en tree
source flow/load.tcl

read_db [layout_file 3_pdn.odb]
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

set db [ord::get_db]
set block [ord::get_db_block]

source flow/scan_common.tcl

set flops [scan_flops]

find_crossings $flops

# Chains. The core flops are cut into equal column strips by x, one chain
# each. A chain runs down the west half of its strip and back up the east
# half, so that both ends lie near the scan pins on the north edge.
proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}

proc u_order {members} {
  set members [lsort -command by_x $members]
  set half [expr {[llength $members] / 2}]
  set down [lsort -decreasing -command by_y [lrange $members 0 [expr {$half - 1}]]]
  set up [lsort -command by_y [lrange $members $half end]]
  return [concat $down $up]
}

set core_flops {}
set meas_flops {}
foreach flop $flops {
  switch $domain($flop) {
    clk_core { lappend core_flops $flop }
    clk_meas { lappend meas_flops $flop }
    default { error "Flop [$flop getName] is clocked by $domain($flop)" }
  }
}
set core_chains $::env(SCAN_CHAINS_CORE)
set core_flops [lsort -command by_x $core_flops]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * [llength $core_flops] / $core_chains}]
  set last [expr {($index + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [u_order [lrange $core_flops $first $last]]
}
lappend chains [u_order $meas_flops]
if {[llength $chains] != $core_chains + $::env(SCAN_CHAINS_MEAS)} {
  error "Expected [expr {$core_chains + $::env(SCAN_CHAINS_MEAS)}] chains"
}

# SCAN_RESET_THROUGH_BUFFERS lets a reset reach the flop through buffers
# and inverters, as it may once the tree is built
find_resets $flops [expr {[info exists ::env(SCAN_RESET_THROUGH_BUFFERS)] && $::env(SCAN_RESET_THROUGH_BUFFERS)}]

# End each chain on a flop with a reset, so that scan_out is known after a
# reset in functional mode, and never on a crossing endpoint, whose output
# can be metastable.
set ordered {}
foreach chain $chains {
  set position [expr {[llength $chain] - 1}]
  while {$position >= 0 && ![may_end_chain [lindex $chain $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "A chain holds no flop with a reset that is not a crossing endpoint"
  }
  set tail [lindex $chain $position]
  set chain [lreplace $chain $position $position]
  lappend ordered [concat $chain [list $tail]]
}
set chains $ordered

# Stitch. Synthesis buffers the outputs, so scan_out keeps the buffer that
# drove its tie. The inputs get theirs with the others, in placement.
proc port_net {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [port_net $scan_in]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low; that tie goes once the port has a driver
  set port_net [port_net $scan_out]
  set driver [driver_of $port_net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    $scan_out disconnect
    if {$driver ne "NULL"} {
      remove_unloaded $port_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER_CELL)] scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out_$index]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set driver [$buffer findITerm Y]
  }
  set buffer_input [[$driver getInst] findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  if {$old_net ne "NULL"} {
    remove_unloaded $old_net
  }
  $buffer_input connect $net

  puts [format "Chain %2d on %s: %d flops, %s to %s" $index $domain([lindex $chain 0]) [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# scan_en tree. Any buffers already on the net are taken out, and the sinks
# (clock gates and scan flops) are grouped by location under new buffers,
# level by level, up to one buffer at the port.
set scan_en_net [[$block findBTerm scan_en] getNet]
set sinks {}
set nets [list $scan_en_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$next ne "NULL"} {
        lappend nets $next
      }
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$net ne $scan_en_net} {
    odb::dbNet_destroy $net
  }
}

proc iterm_point {iterm} {
  return [centre [$iterm getInst]]
}

proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1 0}]
  set ys [lmap point $points {lindex $point 1 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index [list 1 $axis] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_groups [lrange $points 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $points $half end] $limit]]
}

set tree_buffer [$db findMaster $::env(SCAN_BUFFER_CELL)]
set tree_cells {}
set tree_nets {}
set level_points [lmap iterm $sinks {list $iterm [iterm_point $iterm]}]
set level 0
set buffer_count 0
while {1} {
  set groups [split_groups $level_points $::env(SCAN_BUFFER_FANOUT)]
  set next_points {}
  set group_index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $tree_buffer scan_en_buffer_${level}_$group_index]
    set net [odb::dbNet_create $block scan_en_${level}_$group_index]
    lappend tree_cells $buffer
    lappend tree_nets $net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $point 1 0]
      incr y [lindex $point 1 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_points [list [$buffer findITerm A] [list $x $y]]
    incr group_index
    incr buffer_count
  }
  incr level
  if {[llength $groups] == 1} {
    [lindex $next_points 0 0] connect $scan_en_net
    break
  }
  set level_points $next_points
}
puts "scan_en drives [llength $sinks] pins through $buffer_count buffers in $level levels"

# The tree is kept as built. Placement's repairs would otherwise take it
# apart and chain large buffers along the wires, since scan_en is held
# constant in the functional constraints. Capture times it, and its hold is
# repaired at the root.
foreach cell $tree_cells {
  $cell setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

global_connect
write_db [layout_file 4_scan_stitch.odb]
