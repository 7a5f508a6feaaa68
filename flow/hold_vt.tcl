# ==============================================================================
# hold_vt.tcl
# Last hold misses on the routed database, mended by Vt swaps of clock cells
# ==============================================================================
#
# The routed ECO's hold buffers and data-path swaps can leave a path a few ps
# short where no data cell has a slower flavor (R14: wr_data[127] into the
# wd_in pin of u_src_y_b's SRAM, -2.6 ps at FF, through an RVT flop, an RVT
# hold buffer and an RVT inverter). This stage moves the clock edges of such
# a path instead: the launching register's clock comes later through a slower
# flavor of the cell that clocks it alone, and the capturing cell's clock
# earlier through a faster flavor of the cell that clocks it alone. A cell
# that drives more than one clock pin is left, so that no other register
# moves. The kit's flavors of a cell share one layout, so every place and
# wire stays and the extracted parasitics still hold; no router runs.
#
# A swap is kept only when, timed again after it, the moved register or
# macro keeps hold_vt_reserve of hold slack at its inputs (launch side) or
# outputs (capture side) and setup_vt_reserve of setup slack at its outputs
# (launch side) or inputs (capture side); else it is undone. A miss that
# remains is printed and left to sign-off.
#
# Extraction drops the router's patches from the database in memory (26
# short M2 segments in the GDS check on R14 when that database was written),
# so the stage runs in two sessions: HOLD_VT_STEP=find extracts, times and
# writes the swaps to a list; HOLD_VT_STEP=apply reads the routed database
# afresh, makes the listed swaps and writes it.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set start_time [clock seconds]
set swap_list $report_dir/6_6_hold_vt.swaps

if {$::env(HOLD_VT_STEP) eq "apply"} {
  read_corner_stage 6_5_route_repair
  set db [ord::get_db]
  set block [ord::get_db_block]
  set list [open $swap_list]
  set count 0
  while {[gets $list line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "hold_vt: no instance $name"
    }
    set master [[$inst getMaster] getName]
    # A cell swapped twice is listed twice; each step starts where the last ended
    if {$master ne $from} {
      error "hold_vt: $name is $master, the list expects $from"
    }
    $inst swapMaster [$db findMaster $to]
    incr count
  }
  close $list
  write_stage 6_6_hold_vt
  puts "6_6_hold_vt: $count swaps applied"
  exit 0
}
if {$::env(HOLD_VT_STEP) ne "find"} {
  error "hold_vt: HOLD_VT_STEP must be find or apply"
}

# Paths below this hold slack (ps) are mended, and the slack (ps) that a moved
# cell keeps on its other paths
set hold_vt_margin    5
set hold_vt_reserve  10
set setup_vt_reserve 10
set hold_vt_rounds   20

read_corner_stage 6_5_route_repair
set ::clock_tree_built 1
read_flow_constraints
set_wire_parasitics
read_extracted 6_6_hold_vt
report_corner_timing 6_6_hold_vt_before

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

# Another flavor of a library cell, one step slower or faster, or nothing
proc other_flavor {master_name direction} {
  global vt_slower
  foreach {faster slower} $vt_slower {
    if {$direction eq "slower"} {
      set from $faster
      set to   $slower
    } else {
      set from $slower
      set to   $faster
    }
    if {[regsub "${from}\$" $master_name $to name]} {
      if {[llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
    }
  }
  return {}
}

# The worst slack (ps) on one side over a cell's non-clock pins of one
# direction, or nothing when none is timed
proc pins_slack {cell side direction} {
  set worst {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] || [get_property $pin direction] ne $direction} {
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

# The cell that drives a clock pin and nothing else, or nothing
proc sole_clock_driver {clock_pin} {
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    return {}
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] != 1 || [llength $drivers] != 1} {
    return {}
  }
  return [get_cells -of_objects $drivers]
}

# The clock pin of the cell that owns a path's start or end pin
proc owner_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  set cell [get_cells -of_objects $pin]
  return [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
}

proc slack_ok {slack reserve} {
  return [expr {$slack eq "" || $slack >= $reserve}]
}

# Swaps the sole clock driver of a clock pin to another flavor and keeps the
# swap if the clocked cell keeps its reserves; returns the swap or nothing
proc try_clock_swap {clock_name side path_slack} {
  global hold_vt_reserve setup_vt_reserve
  set clock_pin [get_pins $clock_name]
  set driver [sole_clock_driver $clock_pin]
  if {![llength $driver]} {
    return {}
  }
  set owner [get_cells -of_objects $clock_pin]
  set from [get_property $driver ref_name]
  if {$side eq "launch"} {
    set to [other_flavor $from slower]
    set hold_pins input
    set setup_pins output
  } else {
    set to [other_flavor $from faster]
    set hold_pins output
    set setup_pins input
  }
  if {$to eq ""} {
    return {}
  }
  replace_cell $driver $to
  sta::delays_invalid
  if {[slack_ok [pins_slack $owner min $hold_pins] $hold_vt_reserve]
      && [slack_ok [pins_slack $owner max $setup_pins] $setup_vt_reserve]} {
    # The database's own name, with its escapes, for the apply step
    return [list [[sta::sta_to_db_inst $driver] getName] $from $to $side $path_slack]
  }
  replace_cell $driver $from
  sta::delays_invalid
  return {}
}

set swaps {}
for {set round 0} {$round < $hold_vt_rounds} {incr round} {
  # Each batch is read out to names before any swap, since a timing update
  # frees the paths that find_timing_paths returned
  set batch {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_vt_margin \
                  -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] >= $hold_vt_margin} {
      continue
    }
    set launch  [owner_clock_pin [get_property $path startpoint]]
    set capture [owner_clock_pin [get_property $path endpoint]]
    lappend batch [list [expr {[llength $launch] ? [get_full_name $launch] : ""}] \
                        [expr {[llength $capture] ? [get_full_name $capture] : ""}] \
                        [get_property $path slack]]
  }
  set taken 0
  foreach entry $batch {
    lassign $entry launch_name capture_name path_slack
    # The launch side first, since it moves one register's outputs only
    foreach clock_name [list $launch_name $capture_name] side {launch capture} {
      if {$clock_name eq ""} {
        continue
      }
      set swap [try_clock_swap $clock_name $side $path_slack]
      if {[llength $swap]} {
        lappend swaps $swap
        incr taken
        break
      }
    }
  }
  if {!$taken} {
    break
  }
}
sta::delays_invalid

set list [open $swap_list w]
foreach swap $swaps {
  puts $list [lrange $swap 0 2]
}
close $list
report_corner_timing 6_6_hold_vt

set figures_after [corner_figures]
set summary [open $report_dir/6_6_hold_vt.rpt w]
foreach channel [list stdout $summary] {
  foreach swap $swaps {
    lassign $swap cell from to side slack
    puts $channel [format "swap %-48s %-22s -> %-22s %-8s path slack %.1f ps" $cell $from $to $side $slack]
  }
  set index 0
  foreach scene $corner_scenes {
    foreach check {setup hold} {
      foreach figure {WNS TNS} {
        puts $channel [format "%-24s %10.1f" "$check $figure $scene (ps)" [lindex $figures_after $index]]
        incr index
      }
    }
  }
  puts $channel [format "%-24s %10d" "Vt swaps" [llength $swaps]]
  puts $channel [format "%-24s %10d" "runtime (s)" [expr {[clock seconds] - $start_time}]]
}
close $summary

# What the swaps could not mend is left to sign-off, and said here
foreach scene $corner_scenes {
  foreach min_max {-max -min} {
    if {[sta::worst_slack -scene $scene $min_max] < 0} {
      puts "6_6_hold_vt: miss left at $scene $min_max: [sta::worst_slack -scene $scene $min_max] ps"
    }
  }
}
