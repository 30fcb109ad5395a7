# Abstract of the block for the level above
source flow/corners.tcl

read_db [layout_file 9_finish.odb]

file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $::env(DESIGN_NAME).lef]
