# ==============================================================================
# global_route.tcl
# Global routing, repair and antenna check
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $route_thread_count

read_corner_stage 6_1_cts
set ::clock_tree_built 1
read_flow_constraints
relax_scan_setup
set_wire_parasitics
apply_dont_use

# ------------------------------------------------------------------------------
# SRAM clock branch
# ------------------------------------------------------------------------------

# Near the SRAMs the tree has only late leaves, and its upper taps lie far
# away, so the SRAMs landed 10 to 90 ps after the registers. Each SRAM gate
# gets a branch of its own from the root buffer of its tree instead. The
# branch buffer stands beside the root, so the root net stays short, and delay
# buffers are added beside the gate while its SRAM lands early of the target.
set block [ord::get_db_block]
set db    [ord::get_db]
set_wire_rc -clock -layer $tree_wire_layer

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sram_target {} {
  global sram_clock sram_clock_lead
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $sram_clock
        && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend arrivals [rise_arrival $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $sram_clock_lead}]
}

# The branches start at the root buffer of the tree that the SRAM gates hang
# on: below the block clock gate, so that it still stops them
set heads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    lappend heads [clock_branch_head [[$gate findITerm CLK] getNet]]
  }
}
set heads [lsort -unique $heads]
if {[llength $heads] != 1} {
  error "the SRAM gates hang below [llength $heads] heads, not one"
}
if {$heads eq "port"} {
  set head_net [[$block findBTerm $sram_clock] getNet]
} else {
  set head_net [[$heads findITerm GCLK] getNet]
}
set root_net ""
foreach iterm [$head_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
    set root_net [[$root_buffer findITerm Y] getNet]
  }
}
if {$root_net eq ""} {
  error "no root buffer on [$head_net getName]"
}

set branch_master [$db findMaster $sram_branch_buffer]
set branches {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate  [[[$inst findITerm clk] getNet] getFirstOutput]
  set gate  [$gate getInst]
  set input [$gate findITerm CLK]
  set net   [odb::dbNet_create $block "sram_clock_branch_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $branch_master "sram_clock_buffer_${index}_0"]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$root_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend branches [list $inst $gate $net $index]
  incr index
}

set sram_clock_inputs [dict create]
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  dict set sram_clock_inputs [sta::sta_to_db_inst $cell] [get_pins -of_objects $cell -filter "name == clk"]
}

set delay_master [$db findMaster $sram_delay_buffer]
for {set stage 1} {$stage <= $sram_branch_stages} {incr stage} {
  estimate_parasitics -placement
  set target [sram_target]
  puts [format "SRAM clock target %.1f ps" $target]
  set longer {}
  foreach branch $branches {
    lassign $branch inst gate net index
    set arrival [rise_arrival [dict get $sram_clock_inputs $inst]]
    puts [format "%s stage %d at %.1f ps" [$inst getName] $stage $arrival]
    set early [expr {$arrival < $target - $sram_branch_tolerance}]
    set late  [expr {$stage == 1 && $arrival > $target + $sram_branch_tolerance}]
    if {$stage < $sram_branch_stages && ($early || $late)} {
      set gate_clock [$gate findITerm CLK]
      set next [odb::dbNet_create $block "sram_clock_branch_${index}_$stage"]
      $next setSigType CLOCK
      lassign [$gate getLocation] x y

      # A late branch is too long for one buffer, so a repeater halves it
      if {$late} {
        set delay [odb::dbInst_create $block $branch_master "sram_clock_buffer_${index}_$stage"]
        lassign [$root_buffer getLocation] root_x root_y
        set x [expr {($x + $root_x) / 2}]
        set y [expr {($y + $root_y) / 2}]
      } else {
        set delay [odb::dbInst_create $block $delay_master "sram_clock_buffer_${index}_$stage"]
      }
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $next
      $gate_clock disconnect
      $gate_clock connect $next
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set branch [list $inst $gate $next $index]
    }
    lappend longer $branch
  }
  set branches $longer
}

# ------------------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------------------

# After the tree of run R3, 22,389 of 22,573 register clock pins of core_clk
# arrived between 420 and 500 ps at this estimate, and 47 on one leaf buffer
# near the trunk gate at 330 ps, which alone set the skew. Every leaf net
# whose registers' mean arrival lies more than the window ahead of the median
# gets delay buffers ahead of its driver, one a round, so no pin changes
# branch.
proc register_clock_groups {} {
  global sram_clock
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    set db_pin [sta::sta_to_db_pin $pin]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $sram_clock
        && ![[[$db_pin getInst] getMaster] isBlock]} {
      dict lappend groups [[$db_pin getNet] getName] $pin
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {rise_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

estimate_parasitics -placement
set early_median [expr {[sram_target] + $sram_clock_lead}]
set early_groups [dict create]
dict for {name pins} [register_clock_groups] {
  if {[mean_arrival $pins] < $early_median - $balance_window} {
    dict set early_groups $name $pins
  }
}
puts [format "early leaves: median %.1f ps, %d leaf nets more than %d ps ahead" \
  $early_median [dict size $early_groups] $balance_window]
set early_all    $early_groups
set early_count  [dict create]
set early_inputs [dict create]
set early_master [$db findMaster $free_delay_buffer]
set leaf_master  [$db findMaster [lindex $tree_buffers 0]]
set early_index  0
# Takes a clock buffer out, its loads back on its input net
proc remove_clock_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# A group that shares its net first gets a leaf buffer of its own, so its
# first stage adds two buffers. A stage that lands a group more than the
# window after the median is taken out again, and the group keeps the stages
# before it (run R11b: 30 registers from early to 26.3 ps after the median in
# one stage, the latest sinks of the block on this estimate).
for {set stage 1} {$stage <= $free_delay_stages && [dict size $early_groups] > 0} {incr stage} {
  set still [dict create]
  set added [dict create]
  dict for {name pins} $early_groups {
    if {$stage > 1 && [mean_arrival $pins] >= $early_median - $balance_window} {
      continue
    }
    set made {}
    if {![dict exists $early_inputs $name]} {
      set input [leaf_delay_input [lmap pin $pins {sta::sta_to_db_pin $pin}] \
        $leaf_master early_clock_leaf_$early_index]
      if {[string match early_clock_leaf_* [[$input getInst] getName]]} {
        lappend made [$input getInst]
      }
      dict set early_inputs $name $input
      incr early_index
    }
    set input [clock_buffer_ahead [dict get $early_inputs $name] $early_master \
      early_clock_delay_${early_index}_$stage]
    set made [linsert $made 0 [$input getInst]]
    dict set early_inputs $name $input
    dict set added $name $made
    incr early_index
    dict incr early_count $name
    dict set still $name $pins
  }
  estimate_parasitics -placement

  set undone 0
  dict for {name made} $added {
    if {[mean_arrival [dict get $still $name]] > $early_median + $balance_window} {
      foreach buffer $made {
        remove_clock_buffer $buffer
      }
      dict incr early_count $name -1
      dict unset still $name
      incr undone
    }
  }
  if {$undone > 0} {
    puts "early leaves stage $stage: $undone groups taken back, landing after the window"
    estimate_parasitics -placement
  }
  set early_groups $still
}
dict for {name pins} $early_all {
  puts [format "early leaf %s: %d registers at %.1f ps after %d buffers" $name [llength $pins] \
    [mean_arrival $pins] [dict get $early_count $name]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/6_2_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing 6_2_global_route_unrepaired

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Incremental routing around repair stopped with GRT-0228 (an edge usage of
# 65535), so the repaired design is routed again in full
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold repair on the global-route parasitics took about 15 s a pass here,
# against a fraction of a second on the placement estimate, which is close
# enough for the short paths that hold repair lengthens
estimate_parasitics -placement
allow_hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_2_check_placement.rpt
global_route -congestion_report_file $report_dir/6_2_congestion_repaired.rpt -verbose

# The kit's LEF carries no antenna rules, so this check can only pass
check_antennas -report_file $report_dir/6_2_antenna.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_timing 6_2_global_route
report_design_area
report_cell_mix 6_2_global_route

write_stage 6_2_global_route
