# Router rule check of a whole layout
proc check_route_rules {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {$violations > 0} {
    error "$violations routing rule violations, see $report"
  }
}
