# ==============================================================================
# route_repair.tcl
# Repair of the violations that the routed ECO's router left
# ==============================================================================

# The router can end with violations that its later passes no longer touch:
# run R11's routed ECO ended with 112 (80 of them of the router's type
# Recheck, and shorts and spacing on M2 and M3 beside clock nets and new hold
# buffers in the rank table), unchanged from its fourth pass to its 64th,
# each of those passes taking under a second. Each round here takes the
# wires of every net that a violation names, of every net with a shape within
# route_repair_halo of a violation's box, and of every cell that meets that
# box, and routes them again, so that the router meets those violations with
# their neighbours free to move. A database that the router left clean is
# passed on as it is.
#
# Every router run has a process of its own. After the router stopped with
# DRT-1231 and was started again in the same process, it stalled from its
# fourth pass on, in the ECO of R11 (112 violations) and in a first try of
# this stage (205). A stop with DRT-1231 therefore ends the process with
# exit code 4, and make starts the next one from the same database with that
# pin's net unrouted as well. A round that leaves violations also ends with
# exit code 4, and the next round starts from its database.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set_thread_count $route_thread_count
set start_time [clock seconds]

set attempt $::env(ROUTE_REPAIR_ATTEMPT)
set work_odb     $flow_dir/6_5_route_repair_work.odb
set work_report  $report_dir/6_5_route_repair_work_drc.rpt
set access_file  $flow_dir/6_5_route_repair_access_nets
set summary_file $report_dir/6_5_route_repair.rpt

proc drc_violation_count {report} {
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc summary_line {text} {
  global summary_file
  puts "6_5_route_repair: $text"
  set channel [open $summary_file a]
  puts $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Database and router report
# ------------------------------------------------------------------------------

# The ECO's own report describes its database, or the detailed route's when
# the ECO passed the routed database on unrouted. A later process starts
# from the last round's database and report.
if {[file exists $work_odb]} {
  read_views
  read_db $work_odb
  set source_report $work_report
} else {
  read_stage 6_4_eco
  set eco_summary $report_dir/6_4_eco.rpt
  set eco_drc {}
  set channel [open $eco_summary]
  while {[gets $channel line] >= 0} {
    if {[regexp {^DRC violations\s+(.*\S)\s*$} $line -> eco_drc]} {
      break
    }
  }
  close $channel
  if {$eco_drc eq "not routed"} {
    set source_report $report_dir/6_3_drc.rpt
  } elseif {[string is integer -strict $eco_drc]} {
    set source_report $report_dir/6_4_drc.rpt
  } else {
    error "$eco_summary gives no DRC violation count"
  }
  if {$eco_drc ne "not routed" && [drc_violation_count $source_report] != $eco_drc} {
    error "$source_report lists [drc_violation_count $source_report] violations, $eco_summary $eco_drc"
  }
}
set block      [ord::get_db_block]
set violations [drc_violation_count $source_report]
summary_line "run $attempt: $violations violations in $source_report"

if {$violations == 0} {
  write_stage 6_5_route_repair
  summary_line "violations after: 0"
  exit 0
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

set markers [drc_report_markers $block $source_report]
set boxes {}
set redraw [dict create]
foreach marker $markers {
  foreach box [dict get $marker boxes] {
    lappend boxes [lrange $box 0 3]
  }
  foreach name [dict get $marker nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$source_report names net $name, which the database does not hold"
    }
    if {[signal_net $net]} {
      dict set redraw [$net getName] $net
    }
  }
  foreach name [dict get $marker insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$source_report names cell $name, which the database does not hold"
    }
    foreach iterm [$inst getITerms] {
      if {[signal_net [$iterm getNet]]} {
        dict set redraw [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}

set all_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend all_layers [$layer getName]
  }
}
foreach net [concat [nets_over_boxes $block $boxes $all_layers $route_repair_halo] \
                    [abutting_cell_nets $block $boxes $route_repair_halo]] {
  if {[signal_net $net]} {
    dict set redraw [$net getName] $net
  }
}

# Nets whose pins stopped an earlier process of this round
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $channel
      error "$access_file names net $name, which the database does not hold"
    }
    dict set redraw $name $net
  }
  close $channel
}

dict for {name net} $redraw {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
summary_line "run $attempt: [llength $markers] violations, [dict size $redraw] nets rerouted"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_layers
set report $report_dir/6_5_drc.rpt
set removed [route_with_access_retries $block \
  [list detailed_route -output_drc $report -verbose 1] 1 6_5_route_repair return]
if {[llength $removed]} {
  if {$attempt >= $route_repair_runs} {
    error "the router stopped with DRT-1231 in the last of $route_repair_runs runs"
  }
  set channel [open $access_file a]
  foreach net $removed {
    puts $channel [$net getName]
  }
  close $channel
  summary_line "run $attempt: router stopped with DRT-1231, [llength $removed] nets added, [expr {[clock seconds] - $start_time}] s"
  exit 4
}

set violations [drc_violation_count $report]
check_antennas -report_file $report_dir/6_5_antenna.rpt
summary_line "run $attempt: $violations violations left, [expr {[clock seconds] - $start_time}] s"
if {$violations == 0 || $attempt >= $route_repair_runs} {
  write_stage 6_5_route_repair
  summary_line "violations after: $violations"
  if {$violations > 0} {
    puts "6_5_route_repair: $violations router violations remain after $attempt runs"
  }
  exit 0
}

# Another round from this one's database
write_db $work_odb
file copy -force $report $work_report
file delete -force $access_file
exit 4
