# Checks that stop the flow on a stage's database: unconstrained endpoints
# and inputs, macro placement and supply connections
source flow/load.tcl

read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT $text"
}

proc listed {report} {
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# Timing: every endpoint and port constrained, every register clocked
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
}
# Spare flops keep their clock pin tied low until an ECO takes them
foreach name [listed $report] {
  if {![string match $::env(SPARE_PREFIX)*/CLK $name]} {
    fault "unconstrained $name"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, and
# clear of each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fault "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies: every supply pin on a supply net of its kind, and each net whole
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr floating
      if {$floating <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$floating > 10} {
  fault "[expr {$floating - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    fault "supply net [$net getName]: $message"
  }
}

if {[llength $faults] > 0} {
  error "[llength $faults] layout faults in $::env(CHECK_DB)"
}
puts "Layout checks passed on $::env(CHECK_DB)"
