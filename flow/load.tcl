# Kit views and threads, read by every stage
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# The RVT buffers only give the port driver that the constraints name
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(DRIVER_LIB_FILES)] {
  read_liberty $lib
}

# Scan twin of a flop master, or an empty string for a cell that is no flop.
# DFFHQNx<n> maps to SDFHx<n> with the same QN. DFFHQx4 also maps to SDFHx4,
# whose only output is QN, so the caller puts an inverter on D.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    return [list SDFHx${size}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc layout_file {name} {
  file mkdir $::env(LAYOUT_DIR)
  return [file join $::env(LAYOUT_DIR) $name]
}
