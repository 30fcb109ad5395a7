# Clock tree
source flow/corners.tcl

read_db [layout_file 5_place.odb]
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]

# The macros' clock pins are taken off the clock while the tree is built
# and hung on the register tree afterwards. Left on, they are balanced
# apart from the registers that feed them and take their data.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr half \
  {*}$::env(CTS_TOOL_ARGS)
report_cts -out_file [layout_file cts_tree.rpt]

# Branch tops. The builder puts its root cell at the top of every gated
# branch too, where it drives a few buffers, so those take a smaller cell.
# That costs every register about the same few ps and keeps the skew.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_ROOT_BUFFER) || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  if {[llength [[[$inst findITerm A] getNet] getBTerms]] == 0} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CTS_BRANCH_BUFFER)]
    incr resized
  }
}
puts "$resized branch tops resized to $::env(CTS_BRANCH_BUFFER)"

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock port above a tree net, through buffers
proc gate_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![is_buffer $driver]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A tree net left without loads goes, with the buffers above it that then
# drive nothing
proc unloaded_tree_buffers {net} {
  while {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq {} || ![is_buffer $driver]} {
      return
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

# Root bypass. Where the builder hangs a single buffer under a clock's root,
# that buffer only adds a level, and its loads go on the root's net.
foreach clock $::env(CTS_ROOT_BYPASS) {
  set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  set root_net [[$root findITerm Y] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set single [[lindex $loads 0] getInst]
  set below [[$single findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  puts "Root of $clock: [$single getName] taken out, [llength [$root_net getITerms]] pins on [$root_net getName]"
  odb::dbInst_destroy $single
  odb::dbNet_destroy $below
}

# Gates at the root. In a clock named in CTS_GATES_AT_ROOT every clock gate
# hangs on the root's net, as the builder did for clk_meas in 1.2, and the
# buffers that then drive nothing go.
if {[info exists ::env(CTS_GATES_AT_ROOT)]} {
  foreach clock $::env(CTS_GATES_AT_ROOT) {
    set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    set moved 0
    set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    foreach inst $gates {
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      if {$net eq $root_net || [gate_clock $net] ne $clock} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $root_net
      unloaded_tree_buffers $net
      incr moved
    }
    puts "$moved clock gates of $clock moved onto [$root_net getName]"

    # The builder strung single buffers to delay the registers outside the
    # gates to the gates' depth. A buffer that is the only load of another
    # buffer goes, and its loads move up.
    set names [lmap inst [$block getInsts] {expr {[is_buffer $inst] ? [$inst getName] : [continue]}}]
    set removed 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {[gate_clock $input] ne $clock || [llength [$input getBTerms]] > 0} {
        continue
      }
      set loads [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set driver [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] != 1 || [llength $driver] != 1 || ![is_buffer [lindex $driver 0]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach iterm [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    puts "$removed lone buffers of $clock taken out"
  }
}

# Root place. A root that drives its loads from the clock pin over long
# wires puts wire delay, which changes little from corner to corner, where
# 1.0's tree had cell delay. Such a root moves the given share of the way
# to the middle of its loads, and the pin's driver takes that wire.
foreach {clock share} $::env(CTS_ROOT_CENTRE) {
  set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  lassign [$root getLocation] root_x root_y
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  $root setLocation [expr {round($root_x + $share * ($x / $count - $root_x))}] \
    [expr {round($root_y + $share * ($y / $count - $root_y))}]
  puts [format "Root of %s moved %.0f%% of the way to the middle of its %d loads" $clock [expr {100 * $share}] $count]
}

# Root delay. The tree reaches the registers earlier than the one that the
# chip was balanced to, so the difference is put back between the clock
# port and the root buffer, where it moves every register alike. The root
# buffer's cell sets the last few ps.
foreach {clock cells} $::env(CTS_ROOT_DELAY) {
  set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  $root swapMaster [[ord::get_db] findMaster [lindex [split $cells ,] 0]]
  set cells [join [lrange [split $cells ,] 1 end] ,]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set location [lmap value [$root getLocation] {expr {$value / $dbu}}]
  set index 0
  foreach cell [split $cells ,] {
    set buffer [insert_buffer -net [get_nets $clock] -buffer_cell $cell -buffer_name ${clock}_root_delay_$index \
      -net_name ${clock}_root_delay_$index -location $location]
    set_dont_touch $buffer
    incr index
  }
}

# Macros onto the register tree. A macro's clock pin takes 25 fF, as much
# as a leaf of 40 registers, so each macro gets a clock buffer of its own.
# The buffer hangs on the clock net of the gate that clocks the macro's
# address register, so the macro and that register see nearly the same
# edge. On the routed layout the macro's edge came 6.5 ps before to 15 ps
# after its register's (run r06).
proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}


# The clock gate behind a register, through the buffers of the tree
proc clock_gate_of {register} {
  set inst [driving_inst [[$register findITerm CLK] getNet]]
  while {$inst ne {} && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set inst [driving_inst [[$inst findITerm A] getNet]]
  }
  if {$inst eq {} || ![string match ICG* [[$inst getMaster] getName]]} {
    return {}
  }
  return $inst
}

# The register behind a macro input, through buffers and inverters
proc register_of {iterm} {
  set inst [driving_inst [$iterm getNet]]
  while {$inst ne {} && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    set inst [driving_inst [[$inst findITerm A] getNet]]
  }
  if {$inst eq {} || ![[$inst getMaster] isSequential]} {
    return {}
  }
  return $inst
}

# Macro clocked through a gate of its own (CTS_MACRO_OWN_GATE). The gate
# that drove the macro's pin before the tree keeps the macro's clock, and
# the buffer goes on its output, at the pin and just outside the halo: the
# gate alone on the 25 fF pin gives about 96 ps of slew at TT. With nothing
# behind it while the tree was built, the builder hung the gate at a leaf,
# about 150 ps later than the gate of the macro's address register, which
# sits higher to make up for the branch below it. The macro's gate moves
# beside that gate and onto its clock net, so that both see the same edge.
proc macro_on_own_gate {macro pin gate_net buffer net address_gate} {
  set gate [driving_inst $gate_net]
  if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$macro getName]: its clock pin was not on a clock gate's output"
  }
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [[$address_gate findITerm CLK] getNet]
  unloaded_tree_buffers $leaf
  $gate setLocation {*}[$address_gate getLocation]
  $gate setPlacementStatus PLACED

  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set block [$macro getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set box [$macro getBBox]
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set edges [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
    [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
  set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
  switch $nearest {
    0 { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$pin_y - $height / 2}] }
    1 { set x [expr {[$box xMax] + $halo}]; set y [expr {$pin_y - $height / 2}] }
    2 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
    3 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lassign [box_centre [$gate getBBox]] gate_x gate_y
  puts [format "Macro %s on %s below its own gate %s, %.1f um from the pin; address gate %s" \
    [$macro getName] [$buffer getName] [$gate getName] \
    [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}] [$address_gate getName]]
}

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [$db findMaster $::env(CTS_MACRO_BUFFER)]
set index 0
foreach entry $macro_clocks {
  lassign $entry pin root
  set macro [$pin getInst]
  set gate {}
  foreach iterm [$macro getITerms] {
    if {[string match addr_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set register [register_of $iterm]
      if {$register ne {}} {
        set gate [clock_gate_of $register]
      }
      break
    }
  }
  if {$gate eq {}} {
    error "No clock gate found behind the address of [$macro getName]"
  }
  set source [[$gate findITerm CLK] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  if {[info exists ::env(CTS_MACRO_OWN_GATE)] && $::env(CTS_MACRO_OWN_GATE)} {
    macro_on_own_gate $macro $pin $root $buffer $net $gate
  } else {
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the gate, so that the buffer and not the tree drives the long
    # wire to the macro's pin
    lassign [box_centre [$gate getBBox]] gate_x gate_y
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    puts [format "Macro %s on clkbuf_macro_%d, beside %s, %.1f um from the pin" [$macro getName] $index \
      [$gate getName] [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]]
  }
  incr index
}

# Early sinks. A register named in CTS_EARLY_SINKS, with a count of levels,
# leaves its leaf and hangs that many buffers higher in the tree, so that
# its edge comes earlier. This is useful skew on a named path, and the run
# record reports each one's offset.
if {[info exists ::env(CTS_EARLY_SINKS)]} {
  foreach {name levels} $::env(CTS_EARLY_SINKS) {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      error "early sink $name not found"
    }
    set clock_pin [$register findITerm CLK]
    set leaf [$clock_pin getNet]
    set net $leaf
    for {set level 0} {$level < $levels} {incr level} {
      set driver [driving_inst $net]
      if {$driver eq {} || ![is_buffer $driver]} {
        error "early sink $name: no buffer $levels levels above [$leaf getName]"
      }
      set net [[$driver findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "Early sink $name: from [$leaf getName] to [$net getName], $levels levels up"
  }
}

# Clock of a tree net, traced up through buffers and clock gates
proc clock_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driving_inst $net]
    if {$driver eq {}} {
      return {}
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Gated leaves. In a clock named in CTS_LEAF_BYPASS, the buffer below each
# clock gate drives the registers of its branch itself, and the branch's
# leaf buffers are taken out. The last repair puts the time back ahead of
# the root if the clock then comes early against 1.0.
if {[info exists ::env(CTS_LEAF_BYPASS)]} {
  set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  foreach gate $gates {
    if {[lsearch -exact $::env(CTS_LEAF_BYPASS) [clock_of [[$gate findITerm CLK] getNet]]] < 0} {
      continue
    }
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
    set top [[lindex $loads 0] getInst]
    set branch [[$top findITerm Y] getNet]
    set leaves [lmap iterm [input_loads $branch] {expr {[is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
    set count 0
    foreach leaf $leaves {
      set below [[$leaf findITerm Y] getNet]
      foreach iterm [input_loads $below] {
        $iterm disconnect
        $iterm connect $branch
        incr count
      }
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $below
    }
    puts "Branch of [$gate getName]: [llength $leaves] leaves taken out, $count registers on [$top getName]"
  }
}

# Timing with the built tree. The constraints are read again so that port
# budgets count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

source flow/scan_order.tcl
estimate_parasitics -placement
report_stage cts_built

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts

global_connect
write_db [layout_file 6_cts.odb]
