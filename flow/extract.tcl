# Parasitics of a routed layout, read from its DEF, for the router's timing
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances. The technology LEF gives the cut layers none, so they
# come from the kit's estimate settings, in kohm there and ohm here.
set channel [open $::env(SET_RC_TCL)]
set settings [read $channel]
close $channel
set vias 0
foreach {line via resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  incr vias
}
if {$vias == 0} {
  error "no via resistance in $::env(SET_RC_TCL)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
