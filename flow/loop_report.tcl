# ==============================================================================
# loop_report.tcl
# Timing of the index-lane decision loop
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# The placed stage is read with estimated wires and ideal clocks, a routed one
# with its extracted parasitics and the built tree
set stage 5_3_detail_place
if {[info exists ::env(LOOP_STAGE)]} {
  set stage $::env(LOOP_STAGE)
}
read_stage $stage
if {[info exists ::env(LOOP_SPEF)]} {
  set ::clock_tree_built 1
  read_flow_constraints
  read_spef $::env(LOOP_SPEF)
} else {
  read_flow_constraints
  set_wire_parasitics
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Loop paths
# ------------------------------------------------------------------------------

# The left index leaves the decision register and returns to it two cycles
# later through the stage-A registers, so both halves of the loop are listed.
set report $report_dir/$stage.loop.rpt
set decision_registers [get_cells {u_index_*/decision[*]_reg}]

report_checks -path_delay max -to $decision_registers -group_path_count 4 \
  -format full -digits 1 > $report
report_checks -path_delay max -from $decision_registers -group_path_count 4 \
  -format full -digits 1 >> $report
