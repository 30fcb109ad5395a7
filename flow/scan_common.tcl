# Scan flops, their clocks and the flops that may end a chain, for the
# stitching and for the restitching behind the clock tree

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Spare flops are scan flops too, but stay off the chains until an ECO
# joins them
proc is_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]]
                && ![string match $::env(SPARE_PREFIX)* [$inst getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock domain of a clock pin: the port found back through clock gates,
# buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  error "No clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_flops {} {
  global block domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      set domain($inst) [clock_port [$inst findITerm CLK]]
    }
  }
  return $flops
}

# Crossing endpoints: flops whose D is reached through logic from a flop of
# the other clock, or from a reset pin through buffers and inverters alone.
# The first stage of every synchronizer is one. No chain may end on it,
# because its output, which can be metastable, would then reach scan_out.
proc propagate {clock nets} {
  global domain crossing
  array set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D" && $domain($inst) ne $clock} {
          set crossing($inst) 1
        }
      } elseif {![$master isBlock] && ![$master isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

proc find_crossings {flops} {
  global block domain crossing
  array set crossing {}
  foreach clock {clk_core clk_meas} {
    set sources {}
    foreach flop $flops {
      if {$domain($flop) eq $clock && [[$flop findITerm QN] getNet] ne "NULL"} {
        lappend sources [[$flop findITerm QN] getNet]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [clock_port [$inst findITerm clk]] eq $clock} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources [$iterm getNet]
          }
        }
      }
    }
    propagate $clock $sources
  }

  foreach port $::env(SCAN_ASYNC_PORTS) {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          set crossing($inst) 1
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  puts "[llength $flops] scan flops, [array size crossing] of them crossing endpoints"
}

# Flops with a synchronous reset: the gate that drives D (behind the buffers
# of placement, where asked) reads a copy of a synchronized reset, found from the reset synchronizers' bypass cells
# through buffers and inverters.
proc find_resets {flops {through_buffers 0}} {
  global block has_reset
  array set has_reset {}
  array set reset_net {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match *reset_sync*u_bypass [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $nets] != 2} {
    error "Expected the bypass cells of two reset synchronizers, found [llength $nets]"
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[info exists reset_net($net)]} {
      continue
    }
    set reset_net($net) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach flop $flops {
    set driver [driver_of [[$flop findITerm D] getNet]]
    while {$through_buffers && $driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [info exists reset_net([$iterm getNet])]} {
        set has_reset($flop) 1
      }
    }
  }
  puts "[array size has_reset] scan flops with a synchronous reset"
}

proc may_end_chain {flop} {
  global crossing has_reset
  return [expr {![info exists crossing($flop)] && [info exists has_reset($flop)]}]
}

# Take out a net that drives nothing, with the ties, buffers and inverters
# behind it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "NULL" && [regexp {^(TIE|BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      remove_unloaded $input_net
    }
  }
}
