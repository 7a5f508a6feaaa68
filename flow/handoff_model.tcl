# ==============================================================================
# handoff_model.tcl
# Liberty model of one corner against the block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set model       $handoff_dir/madoc_pal_$corner.lib
set tolerance   5.0
set failures    0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Model and its operating point
# ------------------------------------------------------------------------------

read_liberty $model
set cell [get_lib_cells madoc_pal_$corner/madoc_pal]
check [llength $cell] "$model read, cell madoc_pal_$corner/madoc_pal"

# The model takes the nominal voltage and temperature of the corner's cells
proc nominal {file} {
  set values [dict create]
  set source [open $file]
  while {[gets $source line] >= 0 && [dict size $values] < 2} {
    if {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
      dict set values $key [expr {double($value)}]
    }
  }
  close $source
  return $values
}
set expected [nominal [lindex [corner_libs $corner] 0]]
set found    [nominal $model]
check [expr {[dict get $found voltage] == [dict get $expected voltage] &&
             [dict get $found temperature] == [dict get $expected temperature]}] \
  "operating point [dict get $found voltage] V, [dict get $found temperature] C, as the $corner cells"

# ------------------------------------------------------------------------------
# Model in a wrapper of the block's ports
# ------------------------------------------------------------------------------

set ports {}
set netlist [open $handoff_dir/madoc_pal.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist

set wrapper $handoff_dir/checks/madoc_pal_model_top.v
set target  [open $wrapper w]
puts $target "module madoc_pal_model_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $target "  $direction $range $name;"
}
puts $target "  madoc_pal u_block ([join [lmap port $ports {set name [lindex $port 2]; string cat .$name ( $name )}] {, }]);"
puts $target "endmodule"
close $target

read_verilog $wrapper
link_design madoc_pal_model_top
set missing {}
set bits 0
foreach port $ports {
  lassign $port direction range name
  set names $name
  if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
    set names {}
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
      lappend names "$name\[$index\]"
    }
  }
  foreach bit $names {
    incr bits
    if {![llength [get_lib_pins -quiet madoc_pal_$corner/madoc_pal/$bit]]} {
      lappend missing $bit
    }
  }
}
check [expr {[llength $missing] == 0}] "model pins for [expr {$bits - [llength $missing]}] of $bits netlist port bits $missing"

# Clocks, loads and modes of the functional SDC, which name ports alone
set source [open $handoff_dir/madoc_pal_func.sdc]
while {[gets $source line] >= 0} {
  if {[regexp {^(create_clock|set_propagated_clock|set_load|set_case_analysis) } $line]} {
    eval $line
  }
}
close $source

# ------------------------------------------------------------------------------
# Sample arcs
# ------------------------------------------------------------------------------

set block [dict create]
set source [open $handoff_dir/checks/arcs_$corner.block.tsv]
while {[gets $source line] >= 0} {
  lassign [split $line \t] name kind port clock value far estimate
  dict set block $name [list $value $far $estimate]
}
close $source

puts [format "note  %-20s %-12s %12s %12s %11s   %s" arc port block model difference "far end of the block's path"]
foreach arc $sample_arcs {
  lassign $arc name kind port clock
  if {![dict exists $block $name]} {
    check 0 "$name: no block figure"
    continue
  }
  lassign [dict get $block $name] block_value far estimate
  if {[catch {sample_arc $kind $port $clock} result]} {
    check 0 "$name: $result"
    continue
  }
  set model_value [lindex $result 0]
  set difference  [expr {$model_value - $block_value}]
  set note [expr {$estimate ? "$far (SRAM view, estimate)" : $far}]
  set row [format "%-20s %-12s %9.2f ps %9.2f ps %+8.2f ps   %s" $name $port $block_value $model_value $difference $note]

  # The model's one clock-to-output arc is the latest path's, which a chip's
  # hold check takes too. Its gap to the block's earliest path is reported,
  # not judged.
  if {$kind eq "output_min"} {
    puts "note  $row"
  } else {
    check [expr {abs($difference) <= $tolerance}] $row
  }
}
puts "note  tolerance $tolerance ps on every arc but the earliest outputs"

if {$failures} {
  puts "model $corner: $failures failed"
  exit 1
}
