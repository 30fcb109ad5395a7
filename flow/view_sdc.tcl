# Constraints of one mode as the built layout resolves them
set ::env(TIMING_CORNER) SS
source flow/corners.tcl

read_db [layout_file 9_finish.odb]
read_spef [layout_file final_SS.spef]
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

file mkdir $::env(VIEW_DIR)
write_sdc -map_hpins [file join $::env(VIEW_DIR) $::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc]
