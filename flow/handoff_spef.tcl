# ==============================================================================
# handoff_spef.tcl
# Parasitics of each sign-off corner on the netlist
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set failures    0

suppress_msg 1212
foreach lib [concat [corner_libs $slow_corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $handoff_dir/madoc_pal.v
link_design madoc_pal

# Every loaded net must be in each file. Drivers without a load (unread
# inputs, the tree's dummy loads and some tie cells) have no wire to extract.
foreach corner {SS FF TT} {
  set spef $handoff_dir/madoc_pal_$corner.spef
  read_spef $spef
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set unloaded 0
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads {}
    if {[llength $net] && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {[llength $loaded] == 0 && [regexp {Found [0-9]+ unannotated} $text]} {
    puts "pass  $spef: every loaded net annotated ($unloaded drivers without a load)"
  } else {
    puts "FAIL  $spef: [llength $loaded] loaded nets unannotated [lrange $loaded 0 4]"
    incr failures
  }
}

if {$failures} {
  exit 1
}
