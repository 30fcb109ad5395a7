# Clock arrival at the registers of clk_core at one corner, for check_clock_skew.py
set_thread_count $::env(NUM_CORES)

# Layout and the corner's views
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[string match *.def $::env(CHECK_DB)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  read_db $::env(CHECK_DB)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The skew target is budgeted apart from the 5% derate, so arrivals are
# taken without it.
unset_timing_derate

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(SET_RC_TCL)
  if {$::env(CTS_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and inverters between the clock port and a net, through clock
# gates; -1 where the clock does not come from a port through them
array set depth {}
proc tree_depth {net} {
  global depth
  set name [$net getName]
  if {[info exists depth($name)]} {
    return $depth($name)
  }
  set depth($name) -1
  if {[llength [$net getBTerms]] > 0} {
    set depth($name) 0
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return -1
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_clock_gate $inst]} {
    set input [[$inst findITerm CLK] getNet]
    set step 0
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set input [[$inst findITerm A] getNet]
    set step 1
  } else {
    return -1
  }
  if {$input eq "NULL"} {
    return -1
  }
  set below [tree_depth $input]
  if {$below >= 0} {
    set depth($name) [expr {$below + $step}]
  }
  return $depth($name)
}

# One line a clock pin: arrival midway between early and late, tree depth
# and the pin
set result [open $::env(CHECK_RESULT) w]
set sinks 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name [get_property $pin instance]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  if {[is_clock_gate $inst]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  set net [[$inst findITerm [get_property $pin name]] getNet]
  puts $result [format "%s %.3f %.3f %.3f %d %s" $kind [expr {($early + $late) / 2}] $early $late \
    [tree_depth $net] [get_full_name $pin]]
  incr sinks
}
close $result
puts "Wrote $sinks clock pins of clk_core to $::env(CHECK_RESULT)"
