# Trees of the test controls in capture at one corner: cells, levels,
# insertion and spread at their pins, and the worst slack from each port
source flow/corners.tcl

set corner $::env(TIMING_CORNER)
read_db [layout_file 9_finish.odb]
read_spef [layout_file final_$corner.spef]
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC_FILE)

# A tree runs from the port through buffers, inverters and delay cells, and
# for a reset through the test-mode bypass, to the pins that take its value.
proc passes {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

proc tree_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set cells {}
  set leaves {}
  set depth 0
  set level [list $net]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[passes $inst] || ([string match *u_bypass [$inst getName]] && [[$iterm getMTerm] getName] eq "A2")} {
          lappend cells $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend leaves [list $iterm $depth]
        }
      }
    }
    set level $next
    incr depth
  }
  return [list $cells $leaves]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set report [open [layout_file test_trees_$corner.rpt] w]
puts $report "Test controls in capture at $corner, times in ps from the port"
puts $report [format "%-11s %6s %6s %6s %9s %9s %9s %7s %9s %9s" port pins cells levels \
  first mean last spread setup hold]
foreach port $::env(TEST_ROOT_PORTS) {
  lassign [tree_of $port] cells leaves
  set start [get_property [get_ports $port] arrival_max_rise]
  set arrivals {}
  set levels 0
  foreach leaf $leaves {
    lassign $leaf iterm depth
    set pin [get_pins [pin_name $iterm]]
    lappend arrivals [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $start}]
    set levels [expr {max($levels, $depth)}]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-11s %6d %6d %6d %9.1f %9.1f %9.1f %7.1f %9.1f %9.1f" $port [llength $leaves] \
    [llength $cells] $levels [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [port_slack $port max] [port_slack $port min]]
}
close $report
