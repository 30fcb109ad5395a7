# Liberty view of the block at one corner
source flow/corners.tcl

set corner $::env(TIMING_CORNER)
read_db [layout_file 8_finish.odb]
read_spef [layout_file final_$corner.spef]

# The constraints come without the port driver, which the model would
# otherwise count into every arc, the clock's too.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

file mkdir $::env(VIEW_DIR)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  [file join $::env(VIEW_DIR) $::env(DESIGN_NAME)_$corner.lib]
