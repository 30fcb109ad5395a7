# Hold checks of chosen pins on the final srstx layout at one corner, for hold_buffers.py
source flow/corners.tcl

# The final DEF and not 9_finish.odb, whose schema is newer than the open
# layout tool reads. finish.tcl writes both from the same database.
read_def [layout_file final.def]
read_spef [layout_file final_$::env(TIMING_CORNER).spef]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set names [open $::env(HOLD_PINS_FILE)]
set pins [split [string trim [read $names]] "\n"]
close $names

# One report a pin, numbered in the order of the list
file mkdir $::env(HOLD_REPORTS)
set index 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no single pin named $name"
  }
  report_checks -path_delay min -to $pin -format full_clock_expanded -digits 4 \
    > [file join $::env(HOLD_REPORTS) $index.rpt]
  incr index
}
