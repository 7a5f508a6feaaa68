# ==============================================================================
# detail_route.tcl
# Detailed routing and extracted timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $detail_route_thread_count

read_corner_stage 6_2_global_route
set ::clock_tree_built 1
read_flow_constraints
set_wire_parasitics

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $report_dir/6_3_check_placement.rpt

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_layers
detailed_route -output_drc $report_dir/6_3_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $report_dir/6_3_antenna.rpt

set violations 0
set drc [open $report_dir/6_3_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc
puts "6_3_detail_route: $violations DRC violations"

# The routed database is saved ahead of extraction, which has failed on an
# unsaved one
write_stage 6_3_detail_route

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_extracted 6_3_detail_route

report_corner_timing 6_3_detail_route
report_cell_mix 6_3_detail_route
