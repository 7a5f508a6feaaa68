# ==============================================================================
# eco.tcl
# Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $route_thread_count
set start_time [clock seconds]

read_corner_stage 6_3_detail_route
set ::clock_tree_built 1
read_flow_constraints
relax_scan_setup
set_wire_parasitics
apply_dont_use
foreach scene $corner_scenes {
  read_spef -corner $scene $flow_dir/6_3_detail_route.spef
}
report_corner_timing 6_4_eco_before

# Setup and hold, worst and total, at each corner
proc corner_figures {} {
  global corner_scenes
  set figures {}
  foreach scene $corner_scenes {
    foreach min_max {-max -min} {
      lappend figures [sta::worst_slack -scene $scene $min_max] \
        [sta::total_negative_slack -scene $scene $min_max]
    }
  }
  return $figures
}

proc net_pins {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  return [lsort -integer $ids]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set figures_before [corner_figures]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block          [ord::get_db_block]
set cells_added    0
set cells_resized  0
set nets_rerouted  0
set drc_count      "not routed"

# The stage passes the routed database on unchanged when nothing misses
set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "6_4_eco: setup %.1f ps, hold %.1f ps, %d slew misses before" $setup_worst $hold_worst $slew_misses]
if {$setup_worst < 0 || $hold_worst < 0 || $slew_misses > 0} {
  remove_fillers

  # Cells and connections before the repair
  set masters_before [dict create]
  set places_before  [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [$inst getLocation]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # repair_timing times a routed design on the router's routes and rebuilds
  # them for untouched nets when it rebuffers, which failed with RSZ-0074 on
  # a 48-pin net (run R4). The resizer's own repairs are called instead, so
  # changed nets are timed on placement estimates and the rest on the SPEF.
  est::set_parasitics_src placement

  # Slew and load first, with test mode free so that its net is repaired too
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]

  set setup_margin_sta [sta::time_ui_sta $eco_setup_margin]
  set hold_margin_sta  [sta::time_ui_sta $eco_hold_margin]
  rsz::repair_setup $setup_margin_sta 1.0 10000 -1 1 0 1 "" "" \
    0 1 0 0 1 0 0 0

  # The delay cells are free for hold repair alone
  allow_hold_delay_cells
  rsz::repair_hold $setup_margin_sta $hold_margin_sta 0 $eco_hold_buffer_share 10000 -1 0 1
  set_dont_use $hold_delay_cells

  # Unchanged cells are locked, so the legalizer moves only new and resized ones
  set locked {}
  set added_masters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]} {
      if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr cells_resized
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr cells_added
      dict incr added_masters [[$inst getMaster] getName]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report_dir/6_4_check_placement.rpt
  filler_placement $fill_masters
  global_connect

  # Nets whose pins changed or moved lose their wires
  set redraw [dict create]
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      set name [$net getName]
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set redraw $name $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [dict get $places_before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set redraw [$net getName] $net
      }
    }
  }
  dict for {name net} $redraw {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set nets_rerouted [dict size $redraw]
  puts "6_4_eco: $cells_added cells added, $cells_resized resized, $nets_rerouted nets rerouted"
  puts "6_4_eco: cells added by master: $added_masters"
  global_route -end_incremental -allow_congestion

  # The router can stop with DRT-1231 on a pin of an untouched net beside
  # the changes. That net loses its wires too and routing starts again.
  set attempt 1
  set route_command [list detailed_route -output_drc $report_dir/6_4_drc.rpt -verbose 1]
  while {[catch {tee -variable route_log $route_command} message]} {
    set stuck [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$stuck eq "" || $attempt >= $eco_route_attempts} {
      error $message $::errorInfo
    }
    foreach {line pin} $stuck {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [signal_net [$iterm getNet]]} {
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        if {![dict exists $redraw [$net getName]]} {
          dict set redraw [$net getName] $net
          incr nets_rerouted
        }
        puts "6_4_eco: wires of [$net getName] removed for $pin"
      }
    }
    incr attempt
  }
  unset route_log
  check_antennas -report_file $report_dir/6_4_antenna.rpt

  set drc_count 0
  set drc [open $report_dir/6_4_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $drc
  puts "6_4_eco: $drc_count DRC violations"
}

# The routed database is saved ahead of extraction, which has failed on an
# unsaved one
write_stage 6_4_eco

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_extracted 6_4_eco
report_corner_timing 6_4_eco
report_cell_mix 6_4_eco

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set figures_after [corner_figures]
set summary [open $report_dir/6_4_eco.rpt w]
foreach channel [list stdout $summary] {
  puts $channel [format "%-24s %10s %10s" "6_4_eco" before after]
  set index 0
  foreach scene $corner_scenes {
    foreach check {setup hold} {
      foreach figure {WNS TNS} {
        puts $channel [format "%-24s %10.1f %10.1f" "$check $figure $scene (ps)" \
          [lindex $figures_before $index] [lindex $figures_after $index]]
        incr index
      }
    }
  }
  puts $channel [format "%-24s %21s" "cells added" $cells_added]
  puts $channel [format "%-24s %21s" "cells resized" $cells_resized]
  puts $channel [format "%-24s %21s" "nets rerouted" $nets_rerouted]
  puts $channel [format "%-24s %21s" "DRC violations" $drc_count]
  puts $channel [format "%-24s %21s" "runtime (s)" [expr {[clock seconds] - $start_time}]]
}
close $summary
