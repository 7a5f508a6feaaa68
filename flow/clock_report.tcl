# ==============================================================================
# clock_report.tcl
# Clock insertion, skew and SLVT share of a stage
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $route_thread_count

# One corner a session, so no arrival mixes the two
set stage  $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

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

# Routed stages are read with their extracted parasitics, earlier ones with
# the placement estimate
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_parasitics
  set_wire_rc -clock -layer $tree_wire_layer
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Every edge-triggered register and every SRAM clock pin. Clock gates are
# part of the tree, not sinks.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict set sinks [get_full_name $pin] register
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sinks "[$inst getName]/clk" macro
  }
}

# Latency of each sink, midway between its early and late arrival
set latencies [dict create]
set unclocked {}
dict for {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set clock [get_name [lindex $clocks 0]]
  dict lappend latencies "$clock $kind" [list [expr {($early + $late) / 2.0}] $name]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc figures {entries} {
  set sorted [lsort -real -index 0 $entries]
  set values [lmap entry $sorted {lindex $entry 0}]
  return [list [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# The specification's limits. Insertion and skew hold over every register
# and SRAM clock pin of a clock together, and the SLVT share over the
# standard cells of the block, the same at either corner.
set insertion_limit 350.0
set skew_limit      80.0
set slvt_limit      25.0

set report [open $report_dir/$stage.clock.$corner.rpt w]
puts $report [format "%-8s %-8s %-10s %7s %8s %8s %8s %8s" \
  corner clock sinks count min_ps max_ps mean_ps skew_ps]
set verdicts {}
foreach {clock prefix} {core_clk clock hclk hclk} {
  set all {}
  foreach kind {register macro} {
    if {![dict exists $latencies "$clock $kind"]} {
      continue
    }
    set entries [dict get $latencies "$clock $kind"]
    lappend all {*}$entries
    lassign [figures $entries] count min max mean
    puts $report [format "%-8s %-8s %-10s %7d %8.1f %8.1f %8.1f %8.1f" \
      $corner $clock $kind $count $min $max $mean [expr {$max - $min}]]
  }
  if {[llength $all] == 0} {
    lappend verdicts [list miss ${prefix}_insertion_$corner "no sinks of $clock"]
    continue
  }
  lassign [figures $all] count min max mean earliest latest
  set skew [expr {$max - $min}]
  puts $report [format "%-8s %-8s %-10s %7d %8.1f %8.1f %8.1f %8.1f" \
    $corner $clock every $count $min $max $mean $skew]
  lappend verdicts [list [expr {$max <= $insertion_limit ? "pass" : "miss"}] ${prefix}_insertion_$corner \
    [format "%.1f ps at %s, limit %.0f ps" $max $latest $insertion_limit]]
  lappend verdicts [list [expr {$skew <= $skew_limit ? "pass" : "miss"}] ${prefix}_skew_$corner \
    [format "%.1f ps from %s (%.1f ps) to %s, limit %.0f ps" $skew $earliest $min $latest $skew_limit]]
}
if {[llength $unclocked] > 0} {
  lappend verdicts [list miss unclocked_sinks_$corner "[llength $unclocked] sinks, first [lindex $unclocked 0]"]
}

# SLVT share of the standard cells, fill, decap and taps aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    dict incr counts $flavour
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt  [dict get $counts SL]
if {$cells == 0} {
  lappend verdicts [list miss slvt_share_$corner "no standard cells"]
} else {
  set share [expr {100.0 * $slvt / $cells}]
  puts $report [format "SLVT share %.1f %% of %d cells" $share $cells]
  lappend verdicts [list [expr {$share <= $slvt_limit ? "pass" : "miss"}] slvt_share_$corner \
    [format "%.1f %% (%d of %d cells), limit %.0f %%" $share $slvt $cells $slvt_limit]]
}
puts $report ""
set missed {}
foreach verdict $verdicts {
  lassign $verdict result key text
  puts $report [format "%-5s %-22s %s" $result $key $text]
  if {$result eq "miss"} {
    lappend missed $key
  }
}
close $report
puts [exec cat $report_dir/$stage.clock.$corner.rpt]

# A miss ends the session with its own status, so that make can tell it from
# a crash
if {[info exists ::env(CLOCK_JUDGE)] && [llength $missed] > 0} {
  exit 3
}
