# Scan chains in the order of the clock tree
#
# The chains were stitched by place before the tree existed, so that most
# hops joined flops under different leaves or clock gates and took hold
# buffers. Here each clock's flops are taken in the order of a walk through
# its tree and cut again into chains of the stitched lengths. Ports and the
# clk_meas chain on its own stay as stitched.
source flow/scan_common.tcl

set flops [scan_flops]
find_crossings $flops
find_resets $flops 1

proc leaf_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

# The next flop of a chain behind a net, through buffers and the pairs of
# inverters that repair puts in their place, or {} at scan_out
proc next_flop {net index} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return {}
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "Chain $index stops behind net [$net getName]"
}

# Chains as stitched, from each scan_in to scan_out
proc traced_chain {index} {
  global block
  set chain {}
  set flop [next_flop [[$block findBTerm "scan_in\[$index\]"] getNet] $index]
  while {$flop ne {}} {
    lappend chain $flop
    if {[llength $chain] > 20000} {
      error "Chain $index does not end"
    }
    set flop [next_flop [[$flop findITerm QN] getNet] $index]
  }
  return $chain
}

# Hops whose two flops hang on different leaves
proc leaf_crossings {chain} {
  set count 0
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    if {[leaf_of $launch] ne [leaf_of $capture]} {
      incr count
    }
  }
  return $count
}

# Where a chain starts and ends: the net into its first SI, and the input
# of the buffer that drives scan_out. The old last flop's QN can reach
# scan_out through a buffer of a functional output, which must stay.
proc chain_head {flop} {
  return [[$flop findITerm SI] getNet]
}

proc chain_tail {index} {
  global block
  set driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
      || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    error "No buffer of its own drives scan_out\[$index\]"
  }
  return [[$driver getInst] findITerm A]
}

set chain_count [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_MEAS)}]
set old_chains {}
set heads {}
set tails {}
set crossings_before 0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [traced_chain $index]
  lappend old_chains $chain
  lappend heads [chain_head [lindex $chain 0]]
  lappend tails [chain_tail $index]
  incr crossings_before [leaf_crossings $chain]
}

# Flops in the order of a walk through the clock tree, so that two flops
# next to each other share as much of their clock path as the tree allows.
# A hop across clock gates loses the common path's credit for the 5%
# derates, which cost more hold buffers than the leaves' own spread did.
# Each net's loads are taken nearest first from where the walk stands.
proc centre_of {items} {
  set x 0.0
  set y 0.0
  set count 0
  foreach item $items {
    lassign [lindex $item 1] ix iy
    set weight [lindex $item 2]
    set x [expr {$x + $ix * $weight}]
    set y [expr {$y + $iy * $weight}]
    incr count $weight
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}] $count]
}

# Items under a clock net: each flop on it, and each clock cell with the
# items under its output, as {kind place weight content}
proc tree_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend items [list flop [centre $inst] 1 $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set below [tree_items [[$inst findITerm $output] getNet]]
      if {[llength $below] > 0} {
        lassign [centre_of $below] x y count
        lappend items [list cell [list $x $y] $count $below]
      }
    }
  }
  return $items
}

proc walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index 1] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind place weight content
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $content
      lassign $place x y
    } else {
      set below [walk $content $x $y]
      lappend order {*}$below
      lassign [centre [lindex $below end]] x y
    }
  }
  return $order
}

# Cut a clock's walk into chains of the given lengths, each a list of runs
# of flops on one leaf
proc cut_chains {clock lengths} {
  global block
  set net [[$block findBTerm $clock] getNet]
  lassign [centre_of [tree_items $net]] x y
  set flops [walk [tree_items $net] $x $y]
  set total 0
  foreach length $lengths {
    incr total $length
  }
  if {[llength $flops] != $total} {
    error "The tree of $clock reaches [llength $flops] scan flops, the chains hold $total"
  }
  set chains {}
  set first 0
  foreach length $lengths {
    set runs {}
    set run {}
    foreach flop [lrange $flops $first [expr {$first + $length - 1}]] {
      if {[llength $run] > 0 && [leaf_of $flop] ne [leaf_of [lindex $run end]]} {
        lappend runs $run
        set run {}
      }
      lappend run $flop
    }
    lappend runs $run
    lappend chains $runs
    incr first $length
  }
  return $chains
}

# End on a flop that may end a chain, taken from the last leaf if it has one
proc end_chain {leaves} {
  for {set piece [expr {[llength $leaves] - 1}]} {$piece >= 0} {incr piece -1} {
    set members [lindex $leaves $piece]
    for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
      set flop [lindex $members $position]
      if {[may_end_chain $flop]} {
        set leaves [lreplace $leaves $piece $piece [lreplace $members $position $position]]
        return [concat {*}$leaves [list $flop]]
      }
    }
  }
  error "A chain holds no flop with a reset that is not a crossing endpoint"
}

proc end_count {leaves} {
  set count 0
  foreach flop [concat {*}$leaves] {
    incr count [may_end_chain $flop]
  }
  return $count
}

# A chain cut from leaves without a flop that may end it swaps its last flop
# for the nearest such flop of a chain that has several
proc lend_ends {chains} {
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set leaves [lindex $chains $index]
    if {[end_count $leaves] > 0} {
      continue
    }
    lassign [centre [lindex $leaves end end]] x y
    set best {}
    for {set donor 0} {$donor < [llength $chains]} {incr donor} {
      set donor_leaves [lindex $chains $donor]
      if {$donor == $index || [end_count $donor_leaves] < 2} {
        continue
      }
      for {set piece 0} {$piece < [llength $donor_leaves]} {incr piece} {
        set members [lindex $donor_leaves $piece]
        for {set position 0} {$position < [llength $members]} {incr position} {
          set flop [lindex $members $position]
          if {[may_end_chain $flop]} {
            lassign [centre $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
              set best [list $distance $donor $piece $position]
            }
          }
        }
      }
    }
    if {$best eq {}} {
      error "No chain can lend a flop to end chain $index"
    }
    lassign $best distance donor piece position
    set flop [lindex $chains $donor $piece $position]
    set last [lindex $leaves end end]
    lset chains $donor $piece $position $last
    lset chains $index end end $flop
    puts [format "Chain %d ends on %s of chain %d, %.1f um away" $index [$flop getName] $donor \
      [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
  return $chains
}

set new_chains {}
set core_lengths [lmap chain [lrange $old_chains 0 end-1] {llength $chain}]
foreach leaves [lend_ends [cut_chains clk_core $core_lengths]] {
  lappend new_chains [end_chain $leaves]
}
set meas_lengths [list [llength [lindex $old_chains end]]]
lappend new_chains [end_chain [lindex [cut_chains clk_meas $meas_lengths] 0]]

foreach chain $new_chains {
  foreach flop $chain {
    if {$domain($flop) ne $domain([lindex $chain 0])} {
      error "Flops of both clocks on the chain of [$flop getName]"
    }
  }
}

# Stitch again. Buffers that the placement put on the old hops and that
# now drive nothing are taken out.
set old_nets {}
foreach flop [concat {*}$old_chains] {
  set iterm [$flop findITerm SI]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
}
foreach tail $tails {
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
}
set crossings_after 0
foreach chain $new_chains head $heads tail $tails {
  set net $head
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail connect $net
  incr crossings_after [leaf_crossings $chain]
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

set index 0
foreach chain $new_chains {
  puts [format "Chain %2d on %s: %d flops, %d hops across leaves, %s to %s" $index $domain([lindex $chain 0]) \
    [llength $chain] [leaf_crossings $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
puts "Hops across clock leaves: $crossings_before as stitched, $crossings_after in tree order"
