# ==============================================================================
# eco.tcl
# Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_common.tcl]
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

# The worst slack of any timed path (ps), from the paths themselves
proc path_worst_slack {side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path to take a worst slack from"
  }
  return $worst
}

proc net_pins {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  return [lsort -integer $ids]
}

set figures_before [corner_figures]

# A cell keeps its wires when it stays in place with the same footprint:
# the same master, or another Vt flavor of it
proc footprint {master_name} {
  global vt_flavor_suffix
  regsub $vt_flavor_suffix $master_name {} base
  return $base
}

proc cell_kept {inst masters_before places_before} {
  set name [$inst getName]
  return [expr {[dict exists $masters_before $name]
                && [footprint [dict get $masters_before $name]] eq [footprint [[$inst getMaster] getName]]
                && [dict get $places_before $name] eq [$inst getLocation]}]
}

# The name of the next slower Vt flavor of a library cell, or nothing
proc slower_flavor {master_name} {
  global vt_slower
  foreach {faster slower} $vt_slower {
    if {[regsub "${faster}\$" $master_name $slower name]} {
      if {[llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
      return {}
    }
  }
  return {}
}

# The worst setup slack (ps) through any data pin of a cell, or nothing when
# no pin is on a timed path. A register's own inputs count, since its slower
# flavor has a longer setup time as well as a later output.
proc cell_setup_slack {cell} {
  return [cell_pin_slack $cell max]
}

# The worst hold slack (ps) at a register's own data inputs, or nothing for
# a cell that is no register. The kit's slower flop flavors need up to about
# 10 ps more hold time at FF (SDFHx1, D, RVT against LVT, at the largest
# slews), so a register takes a slower flavor only with that much hold slack
# at its own inputs. A path into them that then falls under the margin is
# mended in the next batch like any other.
proc register_hold_slack {cell} {
  if {![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
    return {}
  }
  return [cell_pin_slack $cell min input]
}

# The worst slack (ps) on one side over a cell's data pins, or its inputs
# alone: a register's output carries the hold paths that it launches, which
# are the ones being mended
proc cell_pin_slack {cell side {direction any}} {
  set worst {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    if {$direction ne "any" && [get_property $pin direction] ne $direction} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INFINITY"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold by Vt swaps: on each path below the margin, the cell nearest the
# endpoint that has a slower flavor and setup slack to spare (ps) on every
# data pin takes it. The launching register is the last candidate of a path,
# so a scan hop from one flop's output straight into the next one's scan
# input is mended at its launching flop. Each batch of paths is read out to
# cell names before any other timing query, since a query that updates the
# timing frees the path ends that find_timing_paths returned (OpenROAD ended
# with signal 11 in the next path's points on R8, and in a probe on R9's
# global route).
proc hold_vt_swaps {margin reserve hold_reserve limit} {
  set count 0
  while {$count < $limit} {
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property $path slack] >= $margin} {
        continue
      }
      set cells {}
      foreach point [lreverse [get_property $path points]] {
        # A path that ends at an output port has the port as its last point
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend candidates $cells
    }
    set swapped [dict create]
    foreach cells $candidates {
      if {$count >= $limit} {
        break
      }
      foreach name $cells {
        # A cell swapped in this batch waits for the next timing update
        if {[dict exists $swapped $name]} {
          break
        }
        set cell [get_cells $name]
        set slower [slower_flavor [get_property $cell ref_name]]
        if {$slower eq ""} {
          continue
        }
        set slack [cell_setup_slack $cell]
        if {$slack ne "" && $slack < $reserve} {
          continue
        }
        set own_hold [register_hold_slack $cell]
        if {$own_hold ne "" && $own_hold < $hold_reserve} {
          continue
        }
        replace_cell $cell $slower
        dict set swapped $name 1
        incr count
        break
      }
    }
    if {[dict size $swapped] == 0} {
      break
    }
  }
  return $count
}

# Boxes of the cells that the repair added, resized or moved, in database
# units; fill, which goes in again after the repair, has no signal pin
proc changed_cell_boxes {block masters_before places_before} {
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set signal 0
    foreach iterm [$inst getITerms] {
      if {[signal_net [$iterm getNet]]} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      continue
    }
    if {[cell_kept $inst $masters_before $places_before]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block          [ord::get_db_block]
set cells_added    0
set cells_resized  0
set cells_swapped  0
set nets_rerouted  0
set drc_count      "not routed"

# The stage passes the routed database on unchanged when nothing misses
set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "6_4_eco: setup %.1f ps, hold %.1f ps, %d slew misses before" $setup_worst $hold_worst $slew_misses]

# Vt swaps come first: the kit's flavors of a cell share one layout, so a
# swap keeps every place and wire, and the nets keep their extracted
# parasitics. Setup takes faster flavors on its failing paths; hold takes a
# slower flavor of one cell on each failing path, the cell nearest the
# endpoint whose setup slack keeps eco_swap_setup_reserve. Only what the
# swaps leave goes to the repairs below, which add cells and reroute nets
# (5,174 router violations after the first whole-die pass on R7, where 88
# new cells took 1,724 nets away; the stage was stopped).
set setup_margin_sta [sta::time_ui_sta $eco_setup_margin]
set hold_margin_sta  [sta::time_ui_sta $eco_hold_margin]
set swaps_setup 0
set swaps_hold  0
if {$setup_worst < 0 || $hold_worst < 0} {
  set masters_start [dict create]
  foreach inst [$block getInsts] {
    dict set masters_start [$inst getName] [[$inst getMaster] getName]
  }
  if {$setup_worst < $eco_setup_margin} {
    rsz::repair_setup $setup_margin_sta 1.0 10000 -1 1 0 1 "vt_swap" "" \
      1 1 1 1 1 1 0 0
  }
  set swaps_hold [hold_vt_swaps $eco_hold_margin $eco_swap_setup_reserve \
    $eco_swap_hold_reserve $eco_swap_limit]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_start $name] && [dict get $masters_start $name] ne [[$inst getMaster] getName]} {
      incr cells_swapped
    }
  }
  set swaps_setup [expr {$cells_swapped - $swaps_hold}]
  # The incremental worst slack went stale after replace_cell in a probe on
  # R9's global route (-1,092.6 ps where report_checks and the paths gave
  # -65.7 ps), so timing is updated whole and the figure is read from paths
  sta::delays_invalid
  set setup_worst [path_worst_slack max]
  set hold_worst  [path_worst_slack min]
  puts [format "6_4_eco: worst slack from the STA's own figure: setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  puts [format "6_4_eco: %d Vt swaps (%d for hold), setup %.1f ps, hold %.1f ps after them" \
    $cells_swapped $swaps_hold $setup_worst $hold_worst]
}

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
      set before [dict get $masters_before $name]
      set after  [[$inst getMaster] getName]
      if {[footprint $before] ne [footprint $after]} {
        incr cells_resized
        continue
      }
      if {$before ne $after} {
        incr cells_swapped
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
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
    if {[cell_kept $inst $masters_before $places_before]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set redraw [$net getName] $net
      }
    }
  }
  set nets_changed [dict size $redraw]

  # The router keeps every net that still has wires through its first three
  # passes, and each pass visits the whole die (35 minutes on R5), so a
  # conflict that a kept net causes waits for the fourth. On R5 the new cells'
  # pins met kept M2 wires (995 violations after the first pass), and a
  # register beside a new cell lost its pin's access point (DRT-1231). The
  # nets of cells in the same row within eco_neighbor_halo of a changed cell,
  # and nets with M1 or M2 shapes over a changed cell, lose their wires too.
  set changed_boxes [changed_cell_boxes $block $masters_before $places_before]
  set neighbor_nets [dict create]
  foreach net [concat [abutting_cell_nets $block $changed_boxes $eco_neighbor_halo] \
                      [nets_over_boxes $block $changed_boxes $eco_wire_layers $eco_wire_halo]] {
    if {[signal_net $net] && ![dict exists $redraw [$net getName]]} {
      dict set redraw [$net getName] $net
      dict set neighbor_nets [$net getName] 1
    }
  }
  dict for {name net} $redraw {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set nets_rerouted [dict size $redraw]
  puts "6_4_eco: $cells_added cells added, $cells_resized resized, $cells_swapped Vt swaps, $nets_changed nets changed,\
    [dict size $neighbor_nets] neighboring nets, $nets_rerouted nets rerouted"
  puts "6_4_eco: cells added by master: $added_masters"
  global_route -end_incremental -allow_congestion

  # The router can stop with DRT-1231 on a pin of an untouched net beside
  # the changes. That net loses its wires too and routing starts again.
  set route_command [list detailed_route -output_drc $report_dir/6_4_drc.rpt -verbose 1]
  foreach net [route_with_access_retries $block $route_command $eco_route_attempts 6_4_eco] {
    if {![dict exists $redraw [$net getName]]} {
      dict set redraw [$net getName] $net
      incr nets_rerouted
    }
  }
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
  puts $channel [format "%-24s %21s" "Vt swaps" $cells_swapped]
  puts $channel [format "%-24s %21s" "nets rerouted" $nets_rerouted]
  puts $channel [format "%-24s %21s" "DRC violations" $drc_count]
  puts $channel [format "%-24s %21s" "runtime (s)" [expr {[clock seconds] - $start_time}]]
}
close $summary
