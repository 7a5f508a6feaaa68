# ==============================================================================
# handoff_liberty.tcl
# Liberty timing model of one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set spef        $handoff_dir/madoc_pal_$corner.spef

# One corner a session, or the fast model takes the slow clock-to-output
suppress_message STA 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/6_final.odb
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The functional SDC as handed off, less its driving cells, which the model
# would count into every arc from a port (the clock ports' into all of them).
# The port budgets lose their reference pins too. The model leaves the budgets
# out, and the sample arcs below set delays of their own, which OpenSTA can't
# do safely over a delay with a reference pin.
set model_sdc $handoff_dir/checks/madoc_pal_func.model.sdc
set source [open $handoff_dir/madoc_pal_func.sdc]
set text   [string map [list "\\\n" " "] [read $source]]
close $source
set target [open $model_sdc w]
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  puts $target $line
}
close $target
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name madoc_pal_$corner -cell_name madoc_pal $handoff_dir/madoc_pal_$corner.lib

# ------------------------------------------------------------------------------
# Sample arcs of the block
# ------------------------------------------------------------------------------

# The model is built without derates and loads, and timing after a load is
# changed is wrong until the parasitics are read again
unset_timing_derate
read_spef $spef

set figures [open $handoff_dir/checks/arcs_$corner.block.tsv w]
set paths   $handoff_dir/checks/arcs_$corner.block.rpt
file delete $paths
foreach arc $sample_arcs {
  lassign $arc name kind port clock
  lassign [sample_arc $kind $port $clock] value far
  set estimate no
  if {[llength [get_pins -quiet $far]]} {
    if {[get_property [get_cells -of_objects [get_pins $far]] ref_name] in $macro_masters} {
      set estimate yes
    }
  }
  puts $figures [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $name $kind $port $clock $value $far $estimate]
  puts [format "%-20s %10.2f ps  %s%s" $name $value $far [expr {$estimate ? " (SRAM, estimate)" : ""}]]
  if {$kind in {output output_min}} {
    report_checks -to [get_ports $port] -path_delay [expr {$kind eq "output" ? "max" : "min"}] \
      -format full_clock_expanded -digits 2 >> $paths
  } elseif {$kind ne "insertion"} {
    report_checks -from [get_ports $port] -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
      -format full_clock_expanded -digits 2 >> $paths
  }
}
close $figures
