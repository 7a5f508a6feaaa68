# ==============================================================================
# cts.tcl
# Clock gate clones, clock tree, timing repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
set_thread_count $route_thread_count

read_corner_stage 5_4_scan_stitch
read_flow_constraints
set_wire_parasitics
set_wire_rc -clock -layer $tree_wire_layer
apply_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------

# Halves a list of {iterm x y} along its longer side until each part is small
# and compact enough for one gate to drive
proc split_sinks {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

# A gate that drives registers across the die would need a tree of its own
# below it, and its registers would see several stages more than ungated ones.
# Each gate is cloned instead, one clone for each compact group of its
# registers, and every clone sits among its group as a leaf of the one tree.
# A gate that feeds other gates is a trunk gate, such as the block clock gate
# that stops the whole tree when there is no work. It stays one cell, placed
# among its loads, and the tree below it is built like a root's, so that it
# stops every buffer when closed.
set gates {}
set trunk_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set feeds_gate 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set feeds_gate 1
      }
    }
    if {$feeds_gate} {
      lappend trunk_gates $inst
    } else {
      lappend gates $inst
    }
  }
}

set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }

  set index 0
  foreach group [split_sinks $sinks $gate_group_sinks $gate_group_span] {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clone_count
    }

    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    $clone setLocation [expr {round($x / [llength $group] * $dbu)}] [expr {round($y / [llength $group] * $dbu)}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates [llength $gates], clones $clone_count, trunk gates [llength $trunk_gates]"

# A trunk gate keeps the place that placement gave it, beside the logic of
# its enable. Its clock arrives a whole tree ahead of the registers, so the
# enable from cmd_valid and smp_tvalid has the least time of any input path.
# Moved to the mean of its loads (run R3a), the gate missed that enable by
# 86.5 ps, 52.6 ps of it in the wire into ENA; beside the clock pin it would
# lie farther still from the input pins on the west edge.
set trunk_nets {}
foreach gate $trunk_gates {
  set net [[$gate findITerm GCLK] getNet]
  lappend trunk_nets [$net getName]
  $gate swapMaster [$db findMaster $trunk_gate_master]
  puts "trunk gate [$gate getName] drives [expr {[llength [$net getITerms]] - 1}] loads"
}

# Each gate drives its group directly, so its size follows the group's
# load: the register count and the span of the registers' wire
set gate_size_count [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $trunk_gates $inst] < 0} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {[llength $xs] + $span / $gate_span_per_sink}]
    foreach {limit size} $gate_sizes {
      if {$load <= $limit} {
        break
      }
    }
    $inst swapMaster [$db findMaster $size]
    dict incr gate_size_count $size
  }
}
dict for {size count} $gate_size_count {
  puts "clock gate size $size: $count gates"
}

detailed_placement

# The clones load each enable several times over, and test mode drives every
# clock gate. Case analysis holds test mode constant, which keeps repair off its
# net, so the case is lifted while the nets are repaired.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, and
# balance their gates as sinks with nothing below them. Each SRAM clock pin and
# its gate's clock input are taken off for the build, and the gate is hung on
# the register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin  [$inst findITerm clk]
    set net  [$pin getNet]
    set gate [[$net getFirstOutput] getInst]
    set sram_head($gate) [clock_branch_head [[$gate findITerm CLK] getNet]]
    lappend sram_clock_pins $pin $net $gate
    $pin disconnect
    [$gate findITerm CLK] disconnect
  }
}

# Only the two root nets and the trunk gates' nets are built, so the other
# gates stay leaf drivers with no buffers below them
clock_tree_synthesis -clk_nets [concat {core_clk hclk} $trunk_nets] \
  -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# Port budgets follow the built tree
set ::clock_tree_built 1
read_flow_constraints

# ------------------------------------------------------------------------------
# Trunk branch
# ------------------------------------------------------------------------------

# The tree builder puts the root buffers of core_clk at the centre of its
# sinks, the trunk gate and the free registers, which left the port's own
# driver a 148 um wire and reached the trunk gate at 157 ps at SS (run R4).
# The buffers between the clock pin and each trunk gate are set along the
# line from the pin to the gate instead, the first beside the pin. Only that
# one is kept: the second cost every sink below the gate 27.9 ps at SS for a
# 47 um wire (run R10, extracted), and one BUFx24 drives the 96 um to the
# gate 17.5 ps sooner on the placement estimate.
set clock_pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_pin_x   [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set clock_pin_y   [expr {[[$block getCoreArea] yMax] - $dbu}]
foreach gate $trunk_gates {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  foreach inst [lrange $chain 1 end] {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set chain [lrange $chain 0 0]
  lassign [$gate getLocation] gate_x gate_y
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    [lindex $chain $index] setLocation [expr {round($clock_pin_x + $share * ($gate_x - $clock_pin_x))}] \
      [expr {round($clock_pin_y + $share * ($gate_y - $clock_pin_y))}]
  }
  puts "trunk branch of [$gate getName]: $count buffers between the clock pin and the gate"
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------------

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The tree's bottom level reaches leaf buffers at the die's edges over wires of
# up to 160 um (47.5 ps of wire at SS on run R10's extracted tree), and those
# leaves held every sink over 350 ps. Such a leaf hangs on a branch of its own
# from an earlier tap instead. The branch's first buffer stands beside the
# tap, so the tap's net stays short.
proc is_tree_buffer {inst} {
  global tree_root_buffer tree_buffers
  return [expr {[lsearch -exact [concat $tree_root_buffer $tree_buffers] [[$inst getMaster] getName]] >= 0}]
}

proc drives_tree_buffer {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [is_tree_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Registers of core_clk below a trunk gate, by the leaf buffer that drives
# them or their clock gate. A clock gate that the leaf balance hung on an
# upper tap has no leaf buffer of its own.
proc leaf_buffer_registers {} {
  global trunk_gates
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    set iterm  [sta::sta_to_db_pin $pin]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm CLK] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set leaf [$driver getInst]
    if {[drives_tree_buffer $leaf]} {
      continue
    }
    if {[lsearch -exact $trunk_gates [clock_branch_head [[$leaf findITerm A] getNet]]] >= 0} {
      dict lappend leaves $leaf $pin
    }
  }
  return $leaves
}

proc build_branch {tap_net tap leaf count name} {
  global block late_branch_master
  lassign [$tap getLocation] tap_x tap_y
  lassign [$leaf getLocation] leaf_x leaf_y
  set from $tap_net
  set made {}
  for {set index 0} {$index < $count} {incr index} {
    set share  [expr {double($index) / $count}]
    set buffer [odb::dbInst_create $block $late_branch_master ${name}_$index]
    set net    [odb::dbNet_create $block ${name}_${index}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($tap_x + $share * ($leaf_x - $tap_x))}] \
      [expr {round($tap_y + $share * ($leaf_y - $tap_y))}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer $net
    set from $net
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $from
  return $made
}

proc branches_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [string match late_clock_branch_* [[$iterm getInst] getName]]
  }
  return $count
}

proc remove_branch {made leaf parent} {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $parent
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
  }
  foreach {buffer net} $made {
    odb::dbNet_destroy $net
  }
}

# Each round predicts a branch for every late leaf, and a leaf that is still
# late is branched again with the last prediction's error
proc branch_late_leaves {label} {
  global block dbu trunk_gates branches branch_index late_leaf_window late_leaf_lead late_leaf_rounds \
    late_branch_reach late_branch_step late_branch_stage_delay late_branches_per_tap
  for {set round 1} {$round <= $late_leaf_rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_buffer_registers]
    set arrivals [lsort -real [lmap pin [concat {*}[dict values $leaves]] {rise_arrival $pin}]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set target [expr {$median + $late_leaf_lead}]

    # Taps are the tree buffers above the leaves, branches aside
    set taps {}
    foreach inst [$block getInsts] {
      if {[is_tree_buffer $inst] && ![dict exists $leaves $inst] && ![string match late_clock_branch_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [lsearch -exact $trunk_gates [clock_branch_head $net]] >= 0} {
          lappend taps [list $inst $net [rise_arrival [get_pins [$inst getName]/Y]]]
        }
      }
    }

    set built 0
    dict for {leaf pins} $leaves {
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {rise_arrival $pin}]]
      if {$latest <= $median + $late_leaf_window} {
        continue
      }
      set own [expr {$latest - [rise_arrival [get_pins [$leaf getName]/A]]}]
      set offset 0.0
      if {[dict exists $branches $leaf]} {
        lassign [dict get $branches $leaf] made parent predicted
        set offset [expr {$latest - $predicted}]
      } else {
        set parent [[$leaf findITerm A] getNet]
        if {[llength [$parent getITerms]] < 3} {
          continue
        }
      }

      lassign [$leaf getLocation] leaf_x leaf_y
      set best ""
      set best_miss [expr {$latest - $target}]
      foreach tap $taps {
        lassign $tap inst net arrival
        lassign [$inst getLocation] tap_x tap_y
        set distance [expr {double(abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y)) / $dbu}]
        if {$net eq $parent || $distance > $late_branch_reach || [branches_on $net] >= $late_branches_per_tap} {
          continue
        }
        set count [expr {max(1, int(ceil($distance / $late_branch_step)))}]
        set predicted [expr {$arrival + $count * $late_branch_stage_delay + $own + $offset}]
        if {abs($predicted - $target) < $best_miss} {
          set best [list $inst $net $count $predicted]
          set best_miss [expr {abs($predicted - $target)}]
        }
      }
      if {$best eq ""} {
        continue
      }
      if {[dict exists $branches $leaf]} {
        remove_branch $made $leaf $parent
      }
      lassign $best inst net count predicted
      set made [build_branch $net $inst $leaf $count late_clock_branch_$branch_index]
      dict set branches $leaf [list $made $parent $predicted]
      incr branch_index
      incr built
    }
    puts [format "late leaves %s round %d: median %.1f ps, latest %.1f ps, %d branches built" \
      $label $round $median [lindex $arrivals end] $built]
    if {$built == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap pin [concat {*}[dict values [leaf_buffer_registers]]] {rise_arrival $pin}]]
  puts [format "late leaves %s: %d on branches of their own, latest register %.1f ps" $label [dict size $branches] \
    [lindex $arrivals end]]
}

# ------------------------------------------------------------------------------
# Register leaves
# ------------------------------------------------------------------------------

# A list of register clock pins is cut at the widest gap between them, along
# the longer side of their box, until each part fits the span (width plus
# height, database units)
proc pin_point {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getLocation]
}

proc spatial_parts {pins span} {
  if {[llength $pins] < 2} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_point $pin] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span} {
    return [list $pins]
  }
  set axis  [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [pin_point $pin] $axis]}]]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $keyed]} {incr index} {
    set gap [expr {[lindex $keyed $index 1] - [lindex $keyed [expr {$index - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat \
    [spatial_parts [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 0}] $span] \
    [spatial_parts [lmap item [lrange $keyed $cut end] {lindex $item 0}] $span]]
}

# Register clock pins of core_clk below a trunk gate that a tree buffer drives
# directly, by net
proc register_leaf_nets {} {
  global trunk_gates
  set nets [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    set iterm  [sta::sta_to_db_pin $pin]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    if {[lsearch -exact $trunk_gates [clock_branch_head $net]] >= 0} {
      dict lappend nets [$net getName] $pin
    }
  }
  return $nets
}

# The tree builder clusters up to its cluster size within its diameter, so
# a leaf buffer can drive its registers across 80 um and more (width plus
# height). Such a leaf is cut until each part fits the span, and each part
# gets a copy of the leaf buffer on the same parent, at the part's centre;
# other loads of the leaf stay on the first part. On run R12's tree at TT on
# the placement estimate, 30 registers over 79.3 um on one BUFx16f took
# 47.7 ps of slew, and every leaf of 60 um or less 36.6 ps or less.
set register_split 0
dict for {name pins} [register_leaf_nets] {
  set parts [spatial_parts $pins [expr {round($register_leaf_span * $dbu)}]]
  if {[llength $parts] == 1} {
    continue
  }
  set net    [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  foreach part $parts {
    if {$part eq [lindex $parts 0]} {
      set inst $driver
    } else {
      set inst     [odb::dbInst_create $block [$driver getMaster] register_clock_split_$register_split]
      set part_net [odb::dbNet_create $block register_clock_split_${register_split}_clock]
      $part_net setSigType CLOCK
      [$inst findITerm A] connect $parent
      [$inst findITerm Y] connect $part_net
      foreach pin $part {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr register_split
    }
    set xs [lmap pin $part {lindex [pin_point $pin] 0}]
    set ys [lmap pin $part {lindex [pin_point $pin] 1}]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  puts "register leaf $name: [llength $pins] registers in [llength $parts] parts, one driver each"
}
puts "register leaves: $register_split drivers added"
estimate_parasitics -placement

set late_branch_master [$db findMaster $late_branch_buffer]
set branches [dict create]
set branch_index 0
branch_late_leaves "before the leaf balance"

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

# Arrivals at the registers of core_clk, by the tree buffer or clock gate
# that drives them
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"
        || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend groups [$driver getInst] [rise_arrival $pin]
    }
  }
  return $groups
}

proc median_arrival {groups} {
  set arrivals {}
  dict for {inst values} $groups {
    lappend arrivals {*}$values
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals 0] [lindex $arrivals end]]
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# Every tree buffer lies above the clock gates, so each is a tap that a leaf
# or an SRAM gate can hang on, except a leaf buffer that drives registers: a
# gate hung there lengthens the registers' net. On run R12's tree, a leaf of
# 30 registers of u_index_control and u_cache with seven ICGx1 gates hung on
# it, up to 40 um away, had 56.5 ps of slew at TT on the placement estimate;
# on R11d, u_index_control/done_cost_y[3]_reg, one of those registers, had
# 71.2 ps at TT in the sign-off command, against 60 ps. A late leaf's branch
# serves that leaf alone.
set register_nets [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set register_nets [$net getName] 1
  }
}
set taps {}
foreach master [concat $tree_root_buffer $tree_buffers] {
  foreach cell [get_cells -quiet -filter "ref_name == $master"] {
    set inst [sta::sta_to_db_inst $cell]
    set net  [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![string match late_clock_branch_* [$inst getName]]
        && ![dict exists $register_nets [$net getName]]
        && [get_name [get_property [get_pins -of_objects $cell -filter "direction == output"] clocks]] eq $sram_clock} {
      lassign [$inst getLocation] x y
      lappend taps [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [get_pins -of_objects $cell -filter "direction == output"] $net $inst [clock_branch_head $net]]
    }
  }
}

set tap_pins [dict create]
foreach tap $taps {
  dict set tap_pins [lindex $tap 3] [lindex $tap 2]
}

# Only taps below the same head (clock gate or port) are offered, so that no
# leaf is moved across the block clock gate
proc taps_within {taps inst reach head} {
  global dbu
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set near {}
  foreach tap $taps {
    if {[lindex $tap 5] eq $head && abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y) <= $reach} {
      lappend near $tap
    }
  }
  return $near
}

# The tree builder balances levels, not delays, so leaves far from the root
# land late and those beside it early. A leaf driver whose registers' mean
# arrival lies outside the window around the median is hung on the nearby
# tap that brings it closest to the median, keeping its own delay. A parent
# keeps at least one other load, so no tree buffer is left undriving.
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set groups [leaf_groups]
  lassign [median_arrival $groups] median earliest latest
  set moved 0
  dict for {inst values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {abs($mean - $median) <= $balance_window} {
      continue
    }
    set input  [clock_input $inst]
    set parent [$input getNet]
    if {![dict exists $tap_pins $parent] || [llength [$parent getITerms]] < 3} {
      continue
    }
    set own [expr {$mean - [rise_arrival [dict get $tap_pins $parent]]}]
    set best ""
    set best_miss [expr {abs($mean - $median) - $balance_gain}]
    foreach tap [taps_within $taps $inst $balance_reach [clock_branch_head $parent]] {
      set net [lindex $tap 3]
      if {$net eq $parent || [lindex $tap 4] eq $inst} {
        continue
      }
      set miss [expr {abs([rise_arrival [lindex $tap 2]] + $own - $median)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  puts [format "leaf balance round %d: median %.1f ps, span %.1f to %.1f ps, %d leaves moved" \
    $round $median $earliest $latest $moved]
}
lassign [median_arrival [leaf_groups]] median earliest latest
puts [format "leaf balance: median %.1f ps, span %.1f to %.1f ps" $median $earliest $latest]

# A moved clock gate loads its new tap, which makes the other leaves there
# later (run R11a: the latest register from 346.7 to 350.2 ps), so late
# leaves are branched once more
branch_late_leaves "after the leaf balance"
lassign [median_arrival [leaf_groups]] median earliest latest

# ------------------------------------------------------------------------------
# Free registers
# ------------------------------------------------------------------------------

# The few registers ahead of the block clock gate (reset and handshake
# synchronizers, the wake logic) hang on the short tree above it, and land a
# gate and a whole tree ahead of the rest. Each of their leaf nets gets delay
# buffers ahead of its driver, one a round, while their mean arrival lies
# more than the window ahead of the median.
set free_groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  set db_pin [sta::sta_to_db_pin $pin]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"
      && ![[[$db_pin getInst] getMaster] isBlock]
      && [clock_branch_head [$db_pin getNet]] eq "port"} {
    dict lappend free_groups [[$db_pin getNet] getName] $pin
  }
}

# The tree builder balanced them against the trunk gate's branch as it was
# built, so with that branch shortened they land late. Its delay buffers on
# their branch are taken out, the one nearest the port first, while their
# mean lies more than the window after the median.
set free_pins [concat {*}[dict values $free_groups]]
set trimmed 0
while {[llength $free_pins] > 0} {
  set arrivals [lmap pin $free_pins {rise_arrival $pin}]
  if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] <= $median + $balance_window} {
    break
  }
  set delay ""
  set net [[sta::sta_to_db_pin [lindex $free_pins 0]] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      set delay $inst
    }
    set net [[clock_input $inst] getNet]
  }
  if {$delay eq ""} {
    break
  }
  set input  [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  incr trimmed
  estimate_parasitics -placement
}
puts "free registers: $trimmed delay buffers of the tree builder taken out"

# A free leaf whose registers lie far apart is cut like a register leaf above
# (spatial_parts), with its parts' drivers at their centres, so the branch
# keeps its depth. One leaf of seven registers over 96 x 56 um (the hold
# counter and the reset synchronizers) gave its far registers 79.7 ps of
# slew at TT (run R5), against 60 ps.
set free_split 0
foreach {name pins} $free_groups {
  set parts [spatial_parts $pins [expr {round($free_leaf_span * $dbu)}]]
  if {[llength $parts] == 1} {
    continue
  }
  set net    [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set parent [[clock_input $driver] getNet]
  dict unset free_groups $name
  foreach part $parts {
    if {$part eq [lindex $parts 0]} {
      set inst     $driver
      set part_net $net
    } else {
      set inst     [odb::dbInst_create $block [$driver getMaster] free_clock_split_$free_split]
      set part_net [odb::dbNet_create $block free_clock_split_${free_split}_clock]
      $part_net setSigType CLOCK
      [clock_input $inst] connect $parent
      [$inst findITerm Y] connect $part_net
      foreach pin $part {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr free_split
    }
    set xs [lmap pin $part {lindex [pin_point $pin] 0}]
    set ys [lmap pin $part {lindex [pin_point $pin] 1}]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict set free_groups [$part_net getName] $part
  }
  puts "free registers on $name: [llength $parts] parts, one driver each"
}
estimate_parasitics -placement

# The delay buffers come from the tree's own family, so that the free
# registers track the tree across corners
set free_master  [$db findMaster $free_delay_buffer]
set leaf_master  [$db findMaster [lindex $tree_buffers 0]]
set free_inputs  [dict create]
set free_index   0
dict for {name pins} $free_groups {
  dict set free_inputs $name ""
}
for {set stage 1} {$stage <= $free_delay_stages} {incr stage} {
  estimate_parasitics -placement
  set added 0
  dict for {name pins} $free_groups {
    set arrivals [lmap pin $pins {rise_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean >= $median - $balance_window} {
      continue
    }
    set input [dict get $free_inputs $name]
    if {$input eq ""} {
      set input [leaf_delay_input [lmap pin $pins {sta::sta_to_db_pin $pin}] $leaf_master free_clock_leaf_$free_index]
      incr free_index
    }
    dict set free_inputs $name [clock_buffer_ahead $input $free_master free_clock_delay_${free_index}_$stage]
    incr free_index
    incr added
  }
  if {$added == 0} {
    break
  }
}
estimate_parasitics -placement
dict for {name pins} $free_groups {
  set arrivals [lmap pin $pins {rise_arrival $pin}]
  puts [format "free registers on %s: %d, mean %.1f ps after %d rounds" $name [llength $pins] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$stage - 1}]]
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

set sram_clock_inputs [dict create]
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  dict set sram_clock_inputs [sta::sta_to_db_inst $cell] [get_pins -of_objects $cell -filter "name == clk"]
}

# Each SRAM gate is hung on the tap that lands its SRAM a set lead ahead of
# the median register, which gives the SRAM inputs part of their 50 ps hold.
# The few taps nearest in predicted arrival are tried, and the best measured
# one is kept, since the wire to a distant tap adds to the gate's own delay.
set sram_gate_master_db [$db findMaster $sram_gate_master]
set sram_target [expr {$median - $sram_clock_lead}]
puts [format "SRAM clock target %.1f ps" $sram_target]
set gate_delay ""
foreach {pin net gate} $sram_clock_pins {
  $pin connect $net
  $gate swapMaster $sram_gate_master_db
  set sram_pin [dict get $sram_clock_inputs [$pin getInst]]
  set gate_clock [$gate findITerm CLK]
  set near [taps_within $taps $gate $sram_tap_reach $sram_head($gate)]
  if {[llength $near] == 0} {
    error "no clock tree tap within $sram_tap_reach um of [$gate getName]"
  }

  if {$gate_delay eq ""} {
    $gate_clock connect [lindex $near 0 3]
    estimate_parasitics -placement
    set gate_delay [expr {[rise_arrival $sram_pin] - [rise_arrival [lindex $near 0 2]]}]
    $gate_clock disconnect
    puts [format "SRAM gate delay %.1f ps" $gate_delay]
  }

  set ranked {}
  foreach tap $near {
    lappend ranked [list [expr {abs([rise_arrival [lindex $tap 2]] + $gate_delay - $sram_target)}] [lindex $tap 3]]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_trials - 1}]] {
    $gate_clock connect [lindex $candidate 1]
    estimate_parasitics -placement
    set miss [expr {abs([rise_arrival $sram_pin] - $sram_target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best [lindex $candidate 1]
      set best_miss $miss
    }
    $gate_clock disconnect
  }
  $gate_clock connect $best
}

estimate_parasitics -placement
foreach {pin net gate} $sram_clock_pins {
  set sram_pin [dict get $sram_clock_inputs [$pin getInst]]
  puts [format "%s on %s at %.1f ps" [[$pin getInst] getName] [[[$gate findITerm CLK] getNet] getName] [rise_arrival $sram_pin]]
}

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------

# The chains were stitched by location before the tree, so two thirds of
# their hops ran between leaves, and 10,084 of those 15,343 hops missed the
# hold margin before repair, against 45 of the 7,284 inside one leaf (run R5).
# Each chain is stitched again in leaf order, keeping its ports, domain and
# length. Leaf membership is final here, after the free registers' and the
# SRAM gates' branches.
set chains_before [write_chain_report $chain_plan $report_dir/6_1_cts.chains_before.rpt]
set removed [restitch_scan_chains [leaf_scan_order [read_scan_chains $chain_plan] $first_stage]]
set chains_after [write_chain_report $chain_plan $report_dir/6_1_cts.chains.rpt]
puts [format "scan chains by leaf: %d cells taken off SI paths, hops between leaves %d -> %d, chain wire %.0f -> %.0f um" \
  $removed [lindex $chains_before 3] [lindex $chains_after 3] [lindex $chains_before 1] [lindex $chains_after 1]]

detailed_placement
estimate_parasitics -placement
report_corner_timing 6_1_cts_built

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -verbose

# Scan shift hops that miss hold, inside one leaf or between leaves
set hops [dict create]
foreach kind {within between other} {
  dict set hops $kind {0 0}
}
foreach pin [get_pins -of_objects [all_registers] -filter "name == SI"] {
  set capture [sta::sta_to_db_pin $pin]
  set driver  [[$capture getNet] getFirstOutput]
  set kind    other
  if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
    set kind [expr {[[[$driver getInst] findITerm CLK] getNet] eq [[[$capture getInst] findITerm CLK] getNet] ? "within" : "between"}]
  }
  lassign [dict get $hops $kind] paths misses
  dict set hops $kind [list [incr paths] [expr {$misses + ([get_property $pin slack_min] < $hold_margin)}]]
}
set report [open $report_dir/6_1_cts.shift_hold.rpt w]
puts $report [format "%-8s %8s %8s" hop paths "below margin"]
dict for {kind counts} $hops {
  puts $report [format "%-8s %8d %8d" $kind {*}$counts]
}
close $report

allow_hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/6_1_check_placement.rpt

# Repair after the tree stops on a clock net with a rule (ODB-0445), so the
# rule is given once repair is done
create_ndr -name $tree_ndr_name -spacing $tree_ndr_spacing
assign_ndr -ndr $tree_ndr_name -all_clocks

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing 6_1_cts
report_clock_skew > $report_dir/6_1_cts.skew.rpt
report_design_area
report_cell_mix 6_1_cts

write_stage 6_1_cts
