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

# Each output port's buffer moves to its pin, which detailed placement then
# legalizes. Placement left them where their drivers pull, a median 15.2 um
# and up to 62.6 um from the result pins (run R9), and the wire from buffer
# to port lay outside what a timing model's output table carries: the
# Liberty model's res_tdata[0] clock-to-output came out 5.07 ps short of the
# block's own, 17.0 ps of that path being wire behind output334.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set moved 0
set moved_um 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set inst ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq ""} {
    continue
  }
  set pin  [$bterm getBBox]
  set cell [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$cell getDX]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$cell getDY]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$cell getDX])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$cell getDY])}]
  lassign [$inst getLocation] x0 y0
  set moved_um [expr {$moved_um + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  $inst setLocation $x $y
  incr moved
}
puts [format "output buffers moved to their pins: %d, %.1f um in all" $moved $moved_um]

estimate_parasitics -placement
report_stage_timing 5_1_global_place

write_stage 5_1_global_place
