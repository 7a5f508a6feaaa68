# ==============================================================================
# handoff_model.tcl
# Late and early Liberty models of one corner against the block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set late_lib    $handoff_dir/madoc_pal_$corner.lib
set early_lib   $handoff_dir/madoc_pal_${corner}_early.lib
set block_arcs  $handoff_dir/checks/arcs_$corner.block.tsv
set tolerance   0.5
set resolution  0.001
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

proc finish {} {
  global failures corner
  if {$failures} {
    puts "model $corner: $failures failed"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Files and operating point
# ------------------------------------------------------------------------------

foreach file [list $late_lib $early_lib $block_arcs] {
  check [file exists $file] "$file present"
}
if {![file exists $late_lib] || ![file exists $block_arcs]} {
  finish
}

# Without an early model the late one is read for both, so that the figures
# below show what a chip reading that file alone would get
set early_read $early_lib
set early_name madoc_pal_${corner}_early
if {![file exists $early_lib]} {
  set early_read $late_lib
  set early_name madoc_pal_$corner
}

proc library_header {file} {
  set values [dict create]
  set source [open $file]
  while {[gets $source line] >= 0 && [dict size $values] < 3} {
    if {[regexp {^library \((\S+)\)} $line -> name]} {
      dict set values name $name
    } elseif {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
      dict set values $key [expr {double($value)}]
    }
  }
  close $source
  return $values
}

set expected [library_header [lindex [corner_libs $corner] 0]]
foreach file [list $late_lib $early_read] name [list madoc_pal_$corner $early_name] {
  set found [library_header $file]
  check [expr {[dict get $found name] eq $name}] "$file: library [dict get $found name]"
  check [expr {[dict get $found voltage] == [dict get $expected voltage] &&
               [dict get $found temperature] == [dict get $expected temperature]}] \
    "$file: operating point [dict get $found voltage] V, [dict get $found temperature] C, as the $corner cells"
}

# ------------------------------------------------------------------------------
# Model pair in a wrapper of the block's ports
# ------------------------------------------------------------------------------

set bits [netlist_port_bits $handoff_dir/madoc_pal.v]

set ports   [netlist_ports $handoff_dir/madoc_pal.v]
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

# Read exactly as the integration notes tell a chip. The reader only warns
# about a port or timing group that one file of the pair lacks, so every
# warning fails.
set ::pair [list $late_lib $early_read $wrapper]
set messages {}
set status [catch {
  with_output_to_variable messages {
    read_liberty -max [lindex $::pair 0]
    read_liberty -min [lindex $::pair 1]
    read_verilog [lindex $::pair 2]
    link_design madoc_pal_model_top
  }
} error]
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
foreach line $warnings {
  puts "note  reader: $line"
}
check [expr {$status == 0 && [llength $warnings] == 0}] \
  "pair read with read_liberty -max and -min: [llength $warnings] warnings[expr {$status ? ", $error" : ""}]"
if {$status} {
  finish
}

set missing {}
foreach library [list madoc_pal_$corner $early_name] {
  foreach bit $bits {
    if {![llength [get_lib_pins -quiet $library/madoc_pal/[lindex $bit 1]]]} {
      lappend missing $library/[lindex $bit 1]
    }
  }
}
check [expr {[llength $missing] == 0}] "model pins for every one of [llength $bits] netlist port bits in both libraries $missing"

# Clocks and modes of the functional SDC, which name ports alone
set source [open $handoff_dir/madoc_pal_func.sdc]
while {[gets $source line] >= 0} {
  if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis) } $line]} {
    eval $line
  }
}
close $source
set port_clocks [sdc_port_clocks $handoff_dir/madoc_pal_func.sdc]
clear_port_budgets

# ------------------------------------------------------------------------------
# Block arcs
# ------------------------------------------------------------------------------

set block    [dict create]
set untimed  [dict create]
set loads    {}
set unparsed 0
set source [open $block_arcs]
while {[gets $source line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    incr unparsed
    continue
  }
  lassign $fields kind port clock transition load value far
  if {$kind eq "none"} {
    dict set untimed $port $far
  } elseif {$kind in {setup hold late early insertion_early insertion_late} && [string is double -strict $value]} {
    dict set block [list $kind $port $clock $transition $load] [list $value $far]
    if {$kind in {late early}} {
      lappend loads $load
    }
  } else {
    incr unparsed
  }
}
close $source
set loads [lsort -real -unique $loads]
check [expr {$unparsed == 0}] "$block_arcs: [dict size $block] arcs, $unparsed lines not understood"

# ------------------------------------------------------------------------------
# Model arcs, timed as the block was
# ------------------------------------------------------------------------------

set inputs  {}
set outputs {}
set clock_ports [lmap clock [get_clocks *] {get_full_name [get_property $clock sources]}]
foreach bit $bits {
  lassign $bit direction name
  if {$direction eq "output"} {
    lappend outputs $name
  } elseif {$name ni $clock_ports} {
    lappend inputs $name
  }
}

set rows {}
foreach clock {core_clk hclk} {
  lappend rows {*}[input_arcs $clock $inputs]
}
foreach load $loads {
  set output_loads [dict create]
  foreach bit $outputs {
    dict set output_loads $bit $load
  }
  lappend rows {*}[output_arcs $outputs $port_clocks $output_loads]
}
lassign [clock_insertion core_clk] early early_sink late late_sink
lappend rows [list insertion_early core_clk core_clk - - [format %.4f $early] $early_sink]
lappend rows [list insertion_late  core_clk core_clk - - [format %.4f $late]  $late_sink]

set model [dict create]
foreach row $rows {
  lassign $row kind port clock transition load value
  dict set model [list $kind $port $clock $transition $load] $value
}

# ------------------------------------------------------------------------------
# Every port bit
# ------------------------------------------------------------------------------

set timed [dict create]
dict for {key figure} $block {
  dict set timed [lindex $key 1] 1
}
set uncovered {}
foreach bit $bits {
  lassign $bit direction name
  if {$name in $clock_ports} {
    continue
  }
  if {![dict exists $timed $name] && (![dict exists $untimed $name] || [dict get $untimed $name] eq "no path found")} {
    lappend uncovered $name
  }
}
check [expr {[llength $uncovered] == 0}] "every data port bit has block arcs or a reason for none $uncovered"

set reasons [dict create]
dict for {port reason} $untimed {
  dict lappend reasons $reason $port
}
dict for {reason ports} $reasons {
  puts "note  no arc ($reason): [join $ports { }]"
}
set stray {}
foreach key [dict keys $model] {
  if {[dict exists $untimed [lindex $key 1]] && [lindex $key 1] ni $clock_ports} {
    lappend stray [lindex $key 1]
  }
}
check [expr {[llength $stray] == 0}] "no model arc on a port without block arcs [lsort -unique $stray]"

set uncovered {}
foreach bit $outputs {
  foreach load $loads {
    foreach kind {late early} {
      foreach transition {rise fall} {
        if {![dict exists $block [list $kind $bit [dict get $port_clocks $bit] $transition $load]]} {
          lappend uncovered "$kind $bit $transition $load"
        }
      }
    }
  }
}
check [expr {[llength $uncovered] == 0}] "every output bit has both arcs and transitions at [llength $loads] loads [lrange $uncovered 0 9]"

# ------------------------------------------------------------------------------
# Model against the block
# ------------------------------------------------------------------------------

# Setup, hold and late figures of the model may exceed the block's, and early
# ones may fall below it, by up to the tolerance. Any step the other way is
# optimistic for the chip and fails. Figures are compared at 0.001 ps. The
# clock insertion is held to the tolerance alone.
set comparison $handoff_dir/checks/arcs_$corner.compare.tsv
set target [open $comparison w]
puts $target [join {kind port clock transition load block model difference verdict far} \t]
set summary [dict create]
set shown   [dict create]
set keys [lsort -unique [concat [dict keys $block] [dict keys $model]]]
foreach key $keys {
  lassign $key kind port clock transition load
  if {![dict exists $block $key]} {
    set verdict "no block path"
    set block_value -
    set model_value [dict get $model $key]
    set difference -
    set far -
  } elseif {![dict exists $model $key]} {
    set verdict "no model arc"
    lassign [dict get $block $key] block_value far
    set model_value -
    set difference -
  } else {
    lassign [dict get $block $key] block_value far
    set model_value [dict get $model $key]
    set difference  [expr {$model_value - $block_value}]
    set optimistic [expr {$kind eq "early" ? $difference : -$difference}]
    if {[string match insertion_* $kind]} {
      set optimistic 0
    }
    if {$optimistic > $resolution} {
      set verdict optimistic
    } elseif {abs($difference) > $tolerance} {
      set verdict "over tolerance"
    } else {
      set verdict pass
    }
  }
  puts $target [join [list $kind $port $clock $transition $load $block_value $model_value $difference $verdict $far] \t]

  set group [expr {$kind in {late early} ? "$kind clock-to-output" : $kind}]
  if {![dict exists $summary $group]} {
    dict set summary $group [dict create count 0 failed 0 low {} high {} low_port {} high_port {}]
  }
  set entry [dict get $summary $group]
  dict incr entry count
  if {$verdict ne "pass"} {
    dict incr entry failed
    dict incr shown $group
    if {[dict get $shown $group] <= 10} {
      set row [format "%-15s %-14s %-8s %-4s %7s fF %10s %10s %9s" $kind $port $clock $transition $load $block_value $model_value \
        [expr {$difference eq "-" ? "-" : [format %+.3f $difference]}]]
      puts "FAIL  $row  $verdict"
      incr failures
    }
  }
  if {$difference ne "-"} {
    if {[dict get $entry low] eq "" || $difference < [dict get $entry low]} {
      dict set entry low $difference
      dict set entry low_port "$port $transition $load"
    }
    if {[dict get $entry high] eq "" || $difference > [dict get $entry high]} {
      dict set entry high $difference
      dict set entry high_port "$port $transition $load"
    }
  }
  dict set summary $group $entry
}
close $target

puts [format "note  %-24s %7s %7s %10s %10s   %s" group values failed lowest highest "(model - block, ps; lowest and highest at)"]
dict for {group entry} $summary {
  dict with entry {
    set text [format "%-24s %7d %7d %10s %10s   %s / %s" $group $count $failed \
      [expr {$low eq "" ? "-" : [format %+.3f $low]}] [expr {$high eq "" ? "-" : [format %+.3f $high]}] $low_port $high_port]
  }
  check [expr {[dict get $entry failed] == 0}] $text
}

set arcs [lsort -unique [lmap key $keys {lrange $key 0 3}]]
puts "note  [llength $bits] port bits, [llength $arcs] arcs (port, clock, kind, transition), [llength $keys] figures at [llength $loads] output loads"
puts "note  tolerance $tolerance ps either way, never optimistic beyond $resolution ps; every figure in $comparison"
puts "note  hclk has no clock tree arc in the model, so its insertion is not compared"
finish
