# Picture of the ECO's region: the used spares and the rerouted nets
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set nets {}
set channel [open $::env(PICTURE_NETS)]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line] && ![string match "net\t*" $line]} {
    lappend nets [lindex [split $line "\t"] 0]
  }
}
close $channel
set spares {}
set channel [open $::env(PICTURE_SPARES)]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line] && ![string match "instance\t*" $line]} {
    lappend spares [lindex [split $line "\t"] 0]
  }
}
close $channel
puts "[llength $nets] nets and [llength $spares] spares to show"

gui::show {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M6" visible false
  gui::set_display_controls "Layers/M7" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $nets {
    select -type Net -name $net -highlight 0
  }
  foreach spare $spares {
    select -type Inst -name $spare -highlight 1
  }
  gui::clear_selections
  save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
