# ==============================================================================
# common.tcl
# Shared OpenROAD steps of the madoc_pal flow
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Libraries and views
# ------------------------------------------------------------------------------

proc slow_corner_libs {} {
  global lib_dir vt_names cell_groups slow_corner
  set libs {}
  foreach vt $vt_names {
    foreach group $cell_groups {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${slow_corner}_nldm_*.lib]
    }
  }
  return $libs
}

# Standard cells are read ahead of the macros, because the first library sets
# the units (ps, fF) in which every constraint is written.
proc read_views {} {
  global tech_lef cell_lefs macro_lefs macro_libs
  # The kit's Liberty has timing groups on output pins, harmless to timing
  suppress_message STA 1212
  foreach lib [concat [slow_corner_libs] $macro_libs] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc read_stage {name} {
  global flow_dir
  read_views
  read_db $flow_dir/$name.odb
}

# Cells added by the stage get their supply pins joined before it is saved
proc write_stage {name} {
  global flow_dir
  global_connect
  write_db $flow_dir/$name.odb
}

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------

proc read_mode {mode} {
  read_sdc constraints/madoc_pal_$mode.sdc
}

# Placement times the functional mode with scan_en left free, so its net is
# buffered for shift and the scan paths stay visible to repair
proc read_flow_constraints {} {
  read_mode func
  unset_case_analysis [get_ports scan_en]
}

proc set_wire_parasitics {} {
  global platform_dir wire_rc_layers
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $wire_rc_layers {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc allow_hold_delay_cells {} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
}

proc report_cell_mix {name} {
  global report_dir
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set report [open $report_dir/$name.cells.rpt w]
  foreach flavour {L R SL} label {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    puts $report [format "%-6s %8d %6.1f %%" $label $count [expr {100.0 * $count / $cells}]]
  }
  puts $report [format "%-6s %8d" cells $cells]
  close $report
}

proc report_stage_timing {name} {
  global report_dir
  set file $report_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps" $name $wns $tns]
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The instance at the head of a clock net's branch: the clock gate whose
# output feeds it through buffers and inverters, or "port" for a net fed
# straight from a clock port. Moving a clock pin between branches of the same
# head leaves the logic unchanged; moving it to another head would not.
proc clock_branch_head {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF*    { set net [[$inst findITerm A] getNet] }
      INV*    { set net [[$inst findITerm A] getNet] }
      default { return $inst }
    }
  }
}

# Puts a buffer in front of one clock input, beside its cell, and returns the
# buffer's own input
proc clock_buffer_ahead {input master name} {
  set block  [ord::get_db_block]
  set net    [odb::dbNet_create $block ${name}_clock]
  set buffer [odb::dbInst_create $block $master $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  lassign [[$input getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# The clock input ahead of which a leaf's delay buffers go. A driver that
# feeds only these registers is delayed at its own input. Registers that
# share their net with other sinks get a leaf buffer of their own first, so
# that no delay buffer drives registers (71 to 138 ps of slew at TT, run R4).
proc leaf_delay_input {iterms leaf_master name} {
  set net    [[lindex $iterms 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == [llength $iterms] + 1} {
    set inst [$driver getInst]
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        return $input
      }
    }
  }

  set block [ord::get_db_block]
  set leaf  [odb::dbInst_create $block $leaf_master $name]
  set next  [odb::dbNet_create $block ${name}_clock]
  $next setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $next
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] iterm_x iterm_y
    set x [expr {$x + $iterm_x}]
    set y [expr {$y + $iterm_y}]
    $iterm disconnect
    $iterm connect $next
  }
  $leaf setLocation [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
  $leaf setPlacementStatus PLACED
  return [$leaf findITerm A]
}
