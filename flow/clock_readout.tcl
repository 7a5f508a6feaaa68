# ==============================================================================
# clock_readout.tcl
# Clock path stages of the latest core clock sinks
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $route_thread_count

set stage  $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set out    $::env(READOUT_DIR)
set over   [expr {[info exists ::env(READOUT_OVER)] ? $::env(READOUT_OVER) : 340.0}]
file mkdir $out

suppress_message STA 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/$stage.odb

set ::clock_tree_built 1
read_flow_constraints

if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_parasitics
  set_wire_rc -clock -layer $tree_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Sinks of core_clk
# ------------------------------------------------------------------------------

# Latency as the clock report takes it, midway between early and late arrival
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"
      && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [get_pins [$inst getName]/clk]
  }
}

set rows {}
foreach pin $sinks {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  set name [get_full_name $pin]
  set unit [lindex [split $name /] 0]
  lappend rows [list [latency $pin] $name $unit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set rows [lsort -real -decreasing -index 0 $rows]

set csv [open $out/arrival.$corner.csv w]
puts $csv "x_um,y_um,latency_ps,sink"
foreach row $rows {
  lassign $row value name unit x y
  puts $csv [format "%.2f,%.2f,%.2f,%s" $x $y $value $name]
}
close $csv

# ------------------------------------------------------------------------------
# Late sinks by unit
# ------------------------------------------------------------------------------

set units [dict create]
foreach row $rows {
  lassign $row value name unit
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0}
  }
  lassign [dict get $units $unit] count above_low above_high
  dict set units $unit [list [incr count] [expr {$above_low + ($value > $over)}] [expr {$above_high + ($value > 350.0)}]]
}

set report [open $out/late_sinks.$corner.rpt w]
puts $report [format "%s at %s, %d core_clk sinks, latency midway between early and late arrival" $stage $corner [llength $rows]]
puts $report ""
puts $report [format "%-16s %7s %9s %9s" unit sinks "> $over" "> 350.0"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count above_low above_high
  if {$above_low > 0} {
    puts $report [format "%-16s %7d %9d %9d" $unit $count $above_low $above_high]
  }
}

# ------------------------------------------------------------------------------
# Stages of each late leaf
# ------------------------------------------------------------------------------

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# From the sink back to the clock port, one row a pin
proc stages {sink} {
  set iterm [sta::sta_to_db_pin $sink]
  set path {}
  while {1} {
    set net [$iterm getNet]
    lappend path [list [pin_name $iterm] [[[$iterm getInst] getMaster] getName] \
      [latency [get_pins [pin_name $iterm]]] [location [$iterm getInst]] \
      [llength [$net getITerms]]]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    set inst   [$driver getInst]
    lappend path [list [pin_name $driver] [[$inst getMaster] getName] \
      [latency [get_pins [pin_name $driver]]] [location $inst] 0]
    set iterm [clock_input $inst]
  }
  return [lreverse $path]
}

# The latest sink of each leaf driver over the bound
set leaves [dict create]
foreach row $rows {
  lassign $row value name
  if {$value <= $over} {
    break
  }
  set driver [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
  set key [$driver getName]
  if {![dict exists $leaves $key]} {
    dict set leaves $key [list $name $value 0]
  }
  dict set leaves $key [lreplace [dict get $leaves $key] 2 2 [expr {[lindex [dict get $leaves $key] 2] + 1}]]
}

puts $report ""
puts $report [format "%d leaf drivers have sinks over %.1f ps" [dict size $leaves] $over]
dict for {driver entry} $leaves {
  lassign $entry name value count
  puts $report ""
  puts $report [format "%s: %d sinks over %.1f ps, latest %s at %.1f ps" $driver $count $over $name $value]
  puts $report [format "  %-64s %-22s %8s %8s %8s  %s" pin cell arrival cell_ps wire_ps location]
  set previous 0.0
  set cell_total 0.0
  set wire_total 0.0
  foreach step [stages [get_pins $name]] {
    lassign $step pin master arrival where loads
    set cell_delay ""
    set wire_delay ""
    set delta [expr {$arrival - $previous}]
    if {$loads > 0} {
      set wire_delay [format "%.1f" $delta]
      set wire_total [expr {$wire_total + $delta}]
    } else {
      set cell_delay [format "%.1f" $delta]
      set cell_total [expr {$cell_total + $delta}]
    }
    set previous $arrival
    puts $report [format "  %-64s %-22s %8.1f %8s %8s  %s%s" $pin $master $arrival $cell_delay $wire_delay $where \
      [expr {$loads > 0 ? " on a net of $loads pins" : ""}]]
  }
  puts $report [format "  cell delay %.1f ps, wire delay %.1f ps" $cell_total $wire_total]
}
close $report
puts [exec cat $out/late_sinks.$corner.rpt]
