# Liberty view of the block in one mode at one corner
source flow/corners.tcl

set corner $::env(TIMING_CORNER)
read_db [layout_file 9_finish.odb]
read_spef [layout_file final_$corner.spef]

# The constraints come without the port driver, which the model would
# otherwise count into every arc, the clock's too.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The cell keeps the block's name in every mode, and the library takes the
# view's name, so that a reader can load the modes side by side.
file mkdir $::env(VIEW_DIR)
set library $::env(VIEW_NAME)_$corner
set lib_file [file join $::env(VIEW_DIR) $library.lib]
write_timing_model -corner $corner -library_name $library $lib_file

# Block area

# The model's area is the sum of the cells and macros inside, but the chip
# places the block by its outline, so the cell gets the die's area.
set die [[ord::get_db_block] getDieArea]
set die_area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
set channel [open $lib_file r]
set text [read $channel]
close $channel
set cell_start [string first "cell (\"$::env(DESIGN_NAME)\")" $text]
if {$cell_start < 0 || ![regexp -start $cell_start -indices {area : [0-9.]+;} $text place]} {
  error "no area of cell $::env(DESIGN_NAME) in $lib_file"
}
set text [string replace $text {*}$place "area : $die_area;"]
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "area of $::env(DESIGN_NAME): $die_area um2"
