# Hand-off views of srstx read back around a wrapper, as the chip reads them
set design $::env(DESIGN_NAME)
set view_dir $::env(READ_VIEWS_FROM)
set read_dir $::env(READ_DIR)
set corners {SS FF}
set_thread_count $::env(NUM_CORES)

# One mode's Liberty views a session. Every view names its cell after the
# block, the cell's arcs come from the first library read, and a library
# read later takes over its corner. The capture views are therefore read in
# a session of their own, after the functional ones.
set mode [expr {[info exists ::env(READ_VIEWS_MODE)] ? $::env(READ_VIEWS_MODE) : "func"}]
if {$mode ni {func capture}} {
  puts "FAIL: no Liberty views of mode $mode: the modes read are func and capture"
  exit 1
}
set view [expr {$mode eq "func" ? $design : "${design}_$mode"}]
set libraries [lmap corner $corners {string cat $view _ $corner}]

set report [file join $read_dir read_views.rpt]
if {$mode eq "func"} {
  close [open $report w]
}

proc say {text} {
  puts $text
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc fail {message} {
  say "FAIL: $message"
  exit 1
}

proc some {names} {
  set shown [join [lrange [lsort -dictionary $names] 0 4] {, }]
  expr {[llength $names] > 5 ? "$shown and [expr {[llength $names] - 5}] more" : $shown}
}

# Signal pins of a Liberty cell, with their directions
proc liberty_pins {library} {
  set pins {}
  foreach port [get_lib_pins $library/$::design/*] {
    if {[$port is_bus] || [$port is_pwr_gnd]} continue
    dict set pins [get_name $port] [get_property $port direction]
  }
  return $pins
}

proc compare_pins {expected expected_name found found_name} {
  set missing [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]
  set turned [lmap name [dict keys $expected] {
    expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
  }]
  if {$missing ne {}} {
    fail "[llength $missing] pins of $expected_name are not in $found_name: [some $missing]"
  }
  if {$extra ne {}} {
    fail "[llength $extra] pins of $found_name are not in $expected_name: [some $extra]"
  }
  if {$turned ne {}} {
    fail "[llength $turned] pins have another direction in $found_name than in $expected_name: [some $turned]"
  }
}

# Views
set needed [list $design.lef {*}[lmap library $libraries {string cat $library .lib}]]
if {$mode ne "func"} {
  lappend needed {*}[lmap corner $corners {string cat $design _ $corner .lib}]
}
foreach name $needed {
  if {![file readable [file join $view_dir $name]]} {
    fail "view $name is missing in $view_dir"
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef [file join $view_dir $design.lef]
define_corners {*}$corners
foreach corner $corners library $libraries {
  read_liberty -corner $corner [file join $view_dir $library.lib]
  if {[get_lib_cells -quiet $library/$design] eq {}} {
    fail "$library.lib has no cell $design in library $library"
  }
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef has no macro $design"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Pins of the abstract
set lef_pins {}
set supplies {}
set pin_table {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] $boxes]
    continue
  }
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes in the LEF, not one"
  }
  set box [lindex $boxes 0]
  set x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set y [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  if {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == [$master getHeight]} {
    set edge north
  } elseif {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == [$master getWidth]} {
    set edge east
  } else {
    set edge inside
  }
  set direction [string tolower [$mterm getIoType]]
  dict set lef_pins $name $direction
  lappend pin_table [list $name $direction [[$box getTechLayer] getName] $x $y $edge]
}

# Pins of each Liberty view
foreach library $libraries {
  compare_pins $lef_pins "the LEF" [liberty_pins $library] $library.lib
}

# Wrapper around the block
set widths {}
foreach pin $pin_table {
  lassign $pin name direction
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    if {![dict exists $widths $base] || [lindex [dict get $widths $base] 1] < $index} {
      dict set widths $base [list $direction $index]
    }
  } else {
    dict set widths $name [list $direction -1]
  }
}
set wrapper_file [file join $read_dir wrapper.v]
set channel [open $wrapper_file w]
puts $channel "// Written by scripts/read_views.tcl: one $design as a macro, every pin on a port"
puts $channel "module ${design}_wrapper ([join [lsort [dict keys $widths]] {, }]);"
foreach name [lsort [dict keys $widths]] {
  lassign [dict get $widths $name] direction index
  puts $channel [expr {$index < 0 ? "  $direction $name;" : "  $direction \[$index:0\] $name;"}]
}
puts $channel "  $design u_block ([join [lmap name [lsort [dict keys $widths]] {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper_file
link_design ${design}_wrapper

# Capture arcs at each corner

# Both clocks run at the tester's 10 ns. scan_en and the resets reach both
# clocks, and each scan port its own chain's clock (chain 15 on clk_meas).
# As with the functional arcs below, the ports are timed at the block's
# pins with no delay outside and propagated clocks.
if {$mode eq "capture"} {
  set period 10000
  create_clock -name clk_core -period $period [get_ports clk_core]
  create_clock -name clk_meas -period $period [get_ports clk_meas]
  set_propagated_clock [all_clocks]
  set_input_transition 20 [all_inputs]
  set_load 4 [all_outputs]

  set core_scan_in {}
  set core_scan_out {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
  set groups [list \
    scan_en scan_en {clk_core clk_meas} in \
    rst_core_n rst_core_n {clk_core clk_meas} in \
    rst_meas_n rst_meas_n {clk_core clk_meas} in \
    {scan_in[0:14]} $core_scan_in clk_core in \
    {scan_in[15]} {scan_in[15]} clk_meas in \
    {scan_out[0:14]} $core_scan_out clk_core out \
    {scan_out[15]} {scan_out[15]} clk_meas out]
  foreach {group names clocks kind} $groups {
    foreach clock $clocks {
      if {$kind eq "in"} {
        set_input_delay 0 -clock $clock -add_delay [get_ports $names]
      } else {
        set_output_delay 0 -clock $clock -add_delay [get_ports $names]
      }
    }
  }

  # Slack of the worst path through the cell's arc, which must end at the
  # block's pin for an input and start at its clock pin for an output
  proc capture_slack_ps {name clock kind corner min_max} {
    if {$kind eq "in"} {
      set ends [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $min_max -corner $corner]
      set arc [expr {$min_max eq "max" ? "setup" : "hold"}]
      set good [expr {$ends ne {} && [get_full_name [[lindex $ends 0] pin]] eq "u_block/$name"}]
    } else {
      set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $name] -path_delay $min_max -corner $corner]
      set arc "clock to output"
      set good [expr {$ends ne {} && [[lindex $ends 0] is_output_delay]}]
    }
    if {!$good} {
      fail "${::view}_$corner.lib has no $arc arc of $name against $clock"
    }
    expr {[[lindex $ends 0] slack] * 1e12}
  }

  say "\nCapture arcs (ps), clocks at 10 ns, inputs at 20 ps slew, outputs into 4 fF, worst port of each group"
  say [format "%-15s %-8s %-6s %10s %10s" port clock corner setup hold]
  foreach corner $corners {
    foreach {group names clocks kind} $groups {
      if {$kind ne "in"} continue
      foreach clock $clocks {
        set setup [tcl::mathfunc::max {*}[lmap name $names {
          expr {$period - [capture_slack_ps $name $clock $kind $corner max]}
        }]]
        set hold [tcl::mathfunc::max {*}[lmap name $names {
          expr {-[capture_slack_ps $name $clock $kind $corner min]}
        }]]
        say [format "%-15s %-8s %-6s %10.1f %10.1f" $group $clock $corner $setup $hold]
      }
    }
  }
  say [format "%-15s %-8s %-6s %14s %14s" port clock corner clk_to_out_min clk_to_out_max]
  set latest {}
  foreach corner $corners {
    foreach {group names clocks kind} $groups {
      if {$kind ne "out"} continue
      set earliest [tcl::mathfunc::min {*}[lmap name $names {capture_slack_ps $name $clocks $kind $corner min}]]
      dict set latest $corner $group [tcl::mathfunc::max {*}[lmap name $names {
        expr {$period - [capture_slack_ps $name $clocks $kind $corner max]}
      }]]
      say [format "%-15s %-8s %-6s %14.1f %14.1f" $group $clocks $corner $earliest [dict get $latest $corner $group]]
    }
  }
  dict for {group late} [dict get $latest SS] {
    if {[dict get $latest FF $group] >= $late} {
      fail "clock to $group is no faster at FF ([dict get $latest FF $group] ps) than at SS ($late ps)"
    }
  }

  # The functional views are read only now, since a library read later
  # takes over the cell's timing at its corner. Each capture arc that the
  # functional cell lacks would be warned of (STA-1111), as expected.
  suppress_message STA 1111
  foreach corner $corners library $libraries {
    set functional ${design}_$corner
    read_liberty -corner $corner [file join $view_dir $functional.lib]
    compare_pins [liberty_pins $functional] $functional.lib [liberty_pins $library] $library.lib
  }
  say [format "pins: %d signal pins in %s, the same as in the LEF and the functional views, with the same directions" \
    [dict size $lef_pins] [join [lmap library $libraries {string cat $library .lib}] { and }]]
  say "read_views: capture passed"
  exit
}

# Pin order file against the abstract
set order_file $::env(PIN_ORDER_FILE)
set channel [open $order_file r]
set ordered {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(north|south|east|west) (\S+)$} $line -> edge name]} {
    fail "$order_file: unread line '$line'"
  }
  dict lappend ordered $edge $name
}
close $channel

set listed [concat {*}[dict values $ordered]]
set missing [lmap name [dict keys $lef_pins] {expr {$name in $listed ? [continue] : $name}}]
set extra [lmap name $listed {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
if {$missing ne {}} {
  fail "[llength $missing] pins of the LEF are not in $order_file: [some $missing]"
}
if {$extra ne {}} {
  fail "[llength $extra] pins of $order_file are not in the LEF: [some $extra]"
}
dict for {edge names} $ordered {
  set placed [lmap pin [lsort -real -index 3 $pin_table] {
    expr {[lindex $pin 5] eq $edge ? [lindex $pin 0] : [continue]}
  }]
  if {$placed ne $names} {
    set moved [lmap name $names {expr {$name in $placed ? [continue] : $name}}]
    set first [lsearch -exact -not [lmap a $placed b $names {expr {$a eq $b}}] 1]
    fail "the LEF's $edge edge differs from $order_file: [llength $placed] pins against [llength $names],\
      first difference at place $first ([lindex $placed $first] against [lindex $names $first])"
  }
}

set channel [open [file join $read_dir pins.rpt] w]
puts $channel [format "%-20s %-6s %-5s %9s %9s  %s" pin dir layer x_um y_um edge]
foreach pin [lsort -index 0 -dictionary $pin_table] {
  puts $channel [format "%-20s %-6s %-5s %9.3f %9.3f  %s" {*}$pin]
}
close $channel

say "Pins"
say [format "block %s, %.2f x %.2f um, %d signal pins, same in the LEF, %s and %s" $design $width $height \
  [dict size $lef_pins] {*}[lmap corner $corners {string cat $design _ $corner .lib}]]
say "pin order: every edge of the LEF follows [file tail $order_file] west to east"
set groups {}
foreach pin $pin_table {
  lassign $pin name direction layer x y edge
  dict incr groups "$edge $layer $direction"
}
dict for {group count} $groups {
  say [format "  %-24s %4d pins" $group $count]
}
say [format "%-20s %-6s %-5s %9s %9s  %s" pin dir layer x_um y_um edge]
foreach name {cmd_valid cmd_data[0] cmd_ready ifft_data[0] meas_data[0] clk_meas clk_core ta_valid scan_in[0]} {
  set at [lsearch -exact -index 0 $pin_table $name]
  if {$at < 0} {
    fail "pin $name is not in the LEF"
  }
  say [format "%-20s %-6s %-5s %9.3f %9.3f  %s" {*}[lindex $pin_table $at]]
}

# Supply pins
say "\nSupply pins"
foreach use {POWER GROUND} {
  set found [dict keys [dict filter $supplies script {name value} {expr {[lindex $value 0] eq $use}}]]
  if {$found eq {}} {
    fail "the LEF has no [string tolower $use] pin"
  }
}
dict for {name value} $supplies {
  lassign $value use boxes
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set lefts [lmap box $boxes {ord::dbu_to_microns [$box xMin]}]
  set spans [lmap box $boxes {ord::dbu_to_microns [$box getDY]}]
  say [format "%-4s %-6s on %s, %d shapes, x from %.2f to %.2f um, up to %.2f um long" $name [string tolower $use] \
    [join $layers { }] [llength $boxes] [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::max {*}$lefts] \
    [tcl::mathfunc::max {*}$spans]]
}

# Obstructions
say "\nObstructions"
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $covered $layer]} {
    dict set covered $layer 0
  }
  dict set covered $layer [expr {[dict get $covered $layer] + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![regexp {^M\d$} [$layer getName]]} continue
  set name [$layer getName]
  if {![dict exists $covered $name]} {
    fail "the LEF leaves routing layer $name open over the block"
  }
  say [format "%-5s %5.1f%% of the outline" $name [expr {100.0 * [dict get $covered $name] / ($width * $height)}]]
}
say "other layers: [join [lmap name [dict keys $covered] {expr {[regexp {^M\d$} $name] ? [continue] : $name}}] { }]"

# Router access to every pin, with the block on the track grid
initialize_floorplan -die_area [list 0 0 [expr {$width + 38.4}] [expr {$height + 38.4}]] \
  -core_area [list 9.6 9.6 [expr {$width + 28.8}] [expr {$height + 28.8}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set block [[ord::get_db_block] findInst u_block]
$block setOrigin [ord::microns_to_dbu 19.2] [ord::microns_to_dbu 19.2]
$block setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.1
set_routing_layers -signal M2-M7
if {[catch {pin_access} message]} {
  fail "the router finds no access to the block's pins: $message"
}
say "\nRouter access: every pin reached, block at (19.2, 19.2) um"

# Port arcs at each corner

# Every port is timed against its clock at the block's pin, with no delay
# outside, so a setup or hold figure is the Liberty's own constraint and
# the clock to output is its own arc. The clocks are propagated, since with
# ideal clocks the reader takes the block's clock insertion out again.
create_clock -name clk_core -period $::env(READ_VIEWS_CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_meas -period 2034.5 [get_ports clk_meas]
set_propagated_clock [all_clocks]
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]
set arcs {
  cmd_data[0] clk_core in
  cmd_valid clk_core in
  ifft_ready clk_core in
  meas_data[0] clk_meas in
  ifft_data[0] clk_core out
  ta_valid clk_core out
  cmd_ready clk_core out
  meas_ready clk_meas out
}
foreach {name clock kind} $arcs {
  if {$kind eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

proc slack_ps {name kind corner min_max} {
  set from_to [expr {$kind eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths $from_to [get_ports $name] -path_delay $min_max -corner $corner]
  if {$ends eq {}} {
    fail "no $min_max path [string trimleft $from_to -] $name at $corner"
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}

say "\nPort arcs (ps), inputs at 20 ps slew, outputs into 4 fF"
say [format "%-14s %-8s %-6s %10s %10s %10s" port clock corner setup hold cap_fF]
foreach corner $corners {
  foreach {name clock kind} $arcs {
    set period [get_property [get_clocks $clock] period]
    set max [slack_ps $name $kind $corner max]
    set min [slack_ps $name $kind $corner min]
    if {$kind eq "in"} {
      set cap [get_property [get_lib_pins ${design}_$corner/$design/$name] capacitance]
      say [format "%-14s %-8s %-6s %10.1f %10.1f %10.3f" $name $clock $corner [expr {$period - $max}] [expr {-$min}] $cap]
    }
  }
}
say [format "%-14s %-8s %-6s %14s %14s" port clock corner clk_to_out_min clk_to_out_max]
set latest {}
foreach corner $corners {
  foreach {name clock kind} $arcs {
    if {$kind eq "out"} {
      set period [get_property [get_clocks $clock] period]
      dict set latest $corner $name [expr {$period - [slack_ps $name $kind $corner max]}]
      say [format "%-14s %-8s %-6s %14.1f %14.1f" $name $clock $corner \
        [slack_ps $name $kind $corner min] [dict get $latest $corner $name]]
    }
  }
}

# A fast view written with the slow corner loaded would show the slow arcs.
dict for {name late} [dict get $latest SS] {
  if {[dict get $latest FF $name] >= $late} {
    fail "clock to $name is no faster at FF ([dict get $latest FF $name] ps) than at SS ($late ps)"
  }
}

foreach corner $corners {
  say "\ncmd_data\[0\] at $corner, setup"
  report_checks -from [get_ports cmd_data[0]] -path_delay max -corner $corner -digits 1 >> $report
  say "ifft_data\[0\] at $corner, early clock to output"
  report_checks -to [get_ports ifft_data[0]] -path_delay min -corner $corner -digits 1 >> $report
}
say "read_views: passed"
