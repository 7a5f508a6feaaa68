# ==============================================================================
# final.tcl
# Row fill, final views and extracted timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_stage 6_6_hold_vt
set ::clock_tree_built 1
read_flow_constraints
set_wire_parasitics

# ------------------------------------------------------------------------------
# Row fill
# ------------------------------------------------------------------------------

# Rows are filled ahead of detailed routing. This fills what the ECO left.
filler_placement $fill_masters

global_connect
check_placement -verbose -report_file_name $report_dir/6_final.placement.rpt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first
write_db $flow_dir/6_final.odb

set physical_masters [concat $fill_masters $tap_master]
write_verilog -remove_cells $physical_masters $flow_dir/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_extracted 6_final

report_corner_timing 6_final

set slow_scene [lindex $corner_scenes 0]
set fast_scene [lindex $corner_scenes 1]
set paths_file $report_dir/6_final.paths.rpt
report_checks -scenes $slow_scene -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -scenes $fast_scene -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $paths_file

report_design_area
