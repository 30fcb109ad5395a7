# Hold at FF of every SRAM macro input on the final layout, for macro_hold.py
source flow/corners.tcl

read_db [layout_file 9_finish.odb]
read_spef [layout_file final.spef]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set out [open $::env(MACRO_HOLD_RESULT) w]
sta::with_output_to_variable units {
  report_units
}
if {![regexp -line {^\s*time\s+(\S+)} $units -> time_unit]} {
  error "report_units gave no time unit"
}
puts $out "units\t$time_unit"
foreach clock [all_clocks] {
  puts $out [format "clock\t%s\t%.4f" [get_name $clock] [get_property $clock period]]
}

# Clock arrival at a clock pin, midway between early and late
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Every input of a macro but its clock, one row a pin, with the clock
# arrival at the register that launches its worst hold path and at the
# macro
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin] != 1} {
      error "no single pin [$inst getName]/$name"
    }
    set paths [find_timing_paths -path_delay min -to $pin]
    if {[llength $paths] != 1} {
      error "no hold check at [get_full_name $pin]"
    }
    set path [lindex $paths 0]
    set launch [get_pins -quiet "[get_full_name [get_property [get_property $path startpoint] instance]]/CLK"]
    if {[llength $launch] != 1} {
      error "the hold path into [get_full_name $pin] starts at no register's CLK pin"
    }
    puts $out [format "pin\t%s\t%.4f\t%s\t%.4f\t%.4f" [get_full_name $pin] [get_property $path slack] \
      [get_full_name $launch] [clock_arrival $launch] [clock_arrival [get_pins "[$inst getName]/clk"]]]
  }
}
if {$macros == 0} {
  error "the layout has no macro"
}
puts $out "end"
close $out
