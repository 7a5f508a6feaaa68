# ==============================================================================
# handoff_sdc.tcl
# Standalone SDC of one mode, with the block's slack
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)

# Both corners are loaded, so each port budget counts from the register
# nearest the mean clock arrival at SS and FF alike
read_corner_stage 6_final
foreach scene $corner_scenes {
  read_spef -corner $scene $flow_dir/6_final.spef
}

set ::clock_tree_built 1
read_mode $mode

# ------------------------------------------------------------------------------
# Resolved constraints
# ------------------------------------------------------------------------------

write_sdc -no_timestamp -digits 4 $handoff_dir/madoc_pal_$mode.sdc

# ------------------------------------------------------------------------------
# Block slack
# ------------------------------------------------------------------------------

set figures [open $handoff_dir/checks/sdc_$mode.block.tsv w]
foreach scene $corner_scenes {
  set setup [worst_slack_at $scene max]
  set hold  [worst_slack_at $scene min]
  puts $figures [format "%s\t%s\t%.3f\t%.3f" $mode $scene $setup $hold]
  puts [format "%s %s: setup WNS %.2f ps, hold WNS %.2f ps" $mode $scene $setup $hold]
}
close $figures
