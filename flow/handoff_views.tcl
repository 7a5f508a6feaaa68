# ==============================================================================
# handoff_views.tcl
# Stream, abstract, netlists and parasitics for hand-off
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)

read_stage 6_final

# ------------------------------------------------------------------------------
# Stream and parasitics
# ------------------------------------------------------------------------------

# The stream is the one that sign-off reads, fill cells included
exec cp $flow_dir/6_final.gds $handoff_dir/madoc_pal.gds

# ASAP7 has one set of extraction rules, so the final extraction serves every
# corner that sign-off times (SS, FF and TT)
foreach corner {SS FF TT} {
  exec cp $flow_dir/6_final.spef $handoff_dir/madoc_pal_$corner.spef
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $handoff_dir/madoc_pal.full.lef

# The block's M9 holds only its supply pins, so the whole-layer M9 obstruction
# of the abstract is dropped to let the chip's grid land on them. M1 to M8
# stay obstructed.
set source [open $handoff_dir/madoc_pal.full.lef]
set target [open $handoff_dir/madoc_pal.lef w]
set in_obstruction 0
set dropping 0
while {[gets $source line] >= 0} {
  switch -regexp -- $line {
    {^\s*OBS\s*$}         { set in_obstruction 1 }
    {^\s*END\s*$}         { set in_obstruction 0; set dropping 0 }
    {^\s*LAYER\s+(\S+)}   {
      if {$in_obstruction} {
        set dropping [regexp {^\s*LAYER\s+M9\s} $line]
      }
    }
  }
  if {!$dropping} {
    puts $target $line
  }
}
close $source
close $target
file delete $handoff_dir/madoc_pal.full.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Simulation and timing take the logic alone, LVS every placed cell
set physical_masters [concat $fill_masters $tap_master]
write_verilog -remove_cells $physical_masters $handoff_dir/madoc_pal.v
write_verilog -include_pwr_gnd $handoff_dir/madoc_pal.lvs.v
