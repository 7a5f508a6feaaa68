# ==============================================================================
# power.tcl
# Power of one bench run at the typical corner
# ==============================================================================

source flow/settings.tcl

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

# Standard cells are read ahead of the macros, whose Liberty is in ns and pF,
# so that the constraints keep their ps and fF
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

set ::clock_tree_built 1
read_sdc constraints/madoc_pal_func.sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$::env(POWER_SPEF) ne ""} {
  puts "power: parasitics from $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "power: parasitics estimated from placement"
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $wire_rc_layers {
    set_layer_rc -layer $layer -resistance $resistance
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_vcd -scope power_tb/bench/dut $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_OUTPUT).activity.rpt
report_power -digits 6 > $::env(POWER_OUTPUT).power.rpt
