# ==============================================================================
# global_place.tcl
# Port buffers, tie cells and timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 4_scan
read_flow_constraints
set_wire_parasitics
apply_dont_use

# ------------------------------------------------------------------------------
# Netlist preparation
# ------------------------------------------------------------------------------

remove_buffers
buffer_ports

# buffer_ports skips test_mode, which case analysis holds
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net test_mode \
  -buffer_name test_mode_input -net_name test_mode_buffered

foreach {cell pin} [concat $tie_low $tie_high] {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout $library/$cell/$pin
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# CI places only for its structural checks, so it skips the timing and
# routability passes. Its flow folder is never the one that sign-off reads.
if {[info exists ::env(PLACE_MODE)] && $::env(PLACE_MODE) eq "quick"} {
  global_placement -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density
}

estimate_parasitics -placement
report_stage_timing 5_1_global_place

write_stage 5_1_global_place
