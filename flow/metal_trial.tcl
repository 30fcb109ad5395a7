# Trial metal-only change on a copy of the routed layout
source flow/corners.tcl
source flow/scan_common.tcl
source flow/route_check.tcl

read_db $::env(METAL_TRIAL_START)
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare flop and its cluster's gate
set spare [$block findInst $::env(METAL_TRIAL_SPARE)]
if {$spare eq "NULL" || ![string match SDFH* [[$spare getMaster] getName]]} {
  error "No spare scan flop $::env(METAL_TRIAL_SPARE)"
}
if {![regexp "^($::env(SPARE_PREFIX)\\d+)_" [$spare getName] -> cluster]} {
  error "[$spare getName] names no spare cluster"
}
set gate [$block findInst ${cluster}_$::env(METAL_TRIAL_GATE)]
if {$gate eq "NULL"} {
  error "No spare gate ${cluster}_$::env(METAL_TRIAL_GATE)"
}
set spare_centre [centre $spare]

proc distance {inst} {
  lassign [centre $inst] x y
  return [expr {hypot($x - [lindex $::spare_centre 0], $y - [lindex $::spare_centre 1]) / $::dbu}]
}

# Nearest clk_core leaf: a net from a clock buffer that reaches only
# registers, taken from the CLK pins of the scan flops
set flops [scan_flops]
set leaf {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  if {$domain($flop) ne "clk_core" || [info exists seen($net)]} {
    continue
  }
  set seen($net) 1
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set nearest [distance [$driver getInst]]
  set registers 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      set registers 0
      break
    }
    set nearest [expr {min($nearest, [distance $inst])}]
  }
  if {$registers && ($leaf eq {} || $nearest < [lindex $leaf 1])} {
    set leaf [list $net $nearest]
  }
}
if {$leaf eq {}} {
  error "No clk_core leaf found"
}
lassign $leaf leaf_net leaf_distance

# Nearest scan_en leaf: a net of the tree, at even parity from the port,
# that reaches SE pins of scan flops
set scan_en {}
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
array unset seen
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net parity
  if {[info exists seen($net)]} {
    continue
  }
  set seen($net) 1
  set nearest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $cell]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {$parity ^ [string match INV* $cell]}]]
      }
    } elseif {$parity == 0 && [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
      set here [distance $inst]
      if {$nearest eq {} || $here < $nearest} {
        set nearest $here
      }
    }
  }
  if {$nearest ne {} && ($scan_en eq {} || $nearest < [lindex $scan_en 1])} {
    set scan_en [list $net $nearest]
  }
}
if {$scan_en eq {}} {
  error "No scan_en leaf found"
}
lassign $scan_en scan_en_net scan_en_distance

# Nearest hop of a clk_core chain, where one flop's QN drives the next
# flop's SI with no buffer between them
set hop {}
foreach downstream $flops {
  set net [[$downstream findITerm SI] getNet]
  if {$domain($downstream) ne "clk_core" || $net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  set upstream [$driver getInst]
  if {![is_scan_flop $upstream] || $domain($upstream) ne "clk_core"} {
    continue
  }
  set length [expr {[distance $upstream] + [distance $downstream]}]
  if {$hop eq {} || $length < [lindex $hop 2]} {
    set hop [list $upstream $downstream $length]
  }
}
if {$hop eq {}} {
  error "No direct hop found on a clk_core chain"
}
lassign $hop upstream downstream

# Connections. The tie nets, the spare gates and the scan_en tree are
# dont_touch, and odb refuses to connect a pin to or from them, so the
# flag is lifted for each edit and set again after it.
set touched {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

global_route -start_incremental

set chain_net [[$downstream findITerm SI] getNet]
reconnect [$spare findITerm CLK] $leaf_net
reconnect [$spare findITerm SE] $scan_en_net
reconnect [$spare findITerm SI] $chain_net
set scan_out [odb::dbNet_create $block [$spare getName]_QN]
reconnect [$spare findITerm QN] $scan_out
reconnect [$downstream findITerm SI] $scan_out
set data [odb::dbNet_create $block [$gate getName]_Y]
reconnect [$gate findITerm Y] $data
reconnect [$spare findITerm D] $data

# Reroute the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route_checked metal_trial

puts [format "Metal trial: %s at (%.2f, %.2f) um" [$spare getName] \
  [expr {[lindex $spare_centre 0] / double($dbu)}] [expr {[lindex $spare_centre 1] / double($dbu)}]]
puts [format "  CLK on %s, %.1f um to its nearest pin" [$leaf_net getName] $leaf_distance]
puts [format "  SE on %s, %.1f um to its nearest pin" [$scan_en_net getName] $scan_en_distance]
puts [format "  SI from %s/QN (%.1f um), QN to %s/SI (%.1f um)" [$upstream getName] [distance $upstream] \
  [$downstream getName] [distance $downstream]]
puts [format "  D from %s/Y" [$gate getName]]
puts "  [llength $touched] nets routed again: [lmap net $touched {$net getName}]"

# Router rules on the whole layout, as at finishing
check_route_rules [layout_file metal_trial_check_drc.rpt]

write_db [layout_file metal_trial.odb]
write_def [layout_file metal_trial.def]
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [layout_file metal_trial.v]
