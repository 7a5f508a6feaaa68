# ==============================================================================
# eco.tcl
# Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $detail_route_thread_count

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

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The stage passes the routed database on unchanged when nothing misses
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "6_4_eco: setup %.1f ps, hold %.1f ps, %d slew misses before" $setup_worst $hold_worst $slew_misses]
if {$setup_worst < 0 || $hold_worst < 0 || $slew_misses > 0} {
  remove_fillers

  # Cells already placed stay locked, so only new and resized cells move
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
  }
  set masters_before [dict create]
  foreach inst $fixed {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental

  # Slew and load first, with test mode free so that its net is repaired too
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_masters
  global_connect

  # Nets whose pins changed, were added or moved with a resized cell lose
  # their wires, so the router draws them afresh
  set redraw [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
      dict set redraw $name $net
    }
  }
  dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set redraw [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $redraw {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched [dict size $redraw]
  puts "6_4_eco: $touched nets rerouted"
  global_route -end_incremental

  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_layers
  detailed_route -output_drc $report_dir/6_4_drc.rpt -verbose 1
  check_antennas -report_file $report_dir/6_4_antenna.rpt
}

write_stage 6_4_eco

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_extracted 6_4_eco
report_corner_timing 6_4_eco
report_cell_mix 6_4_eco
