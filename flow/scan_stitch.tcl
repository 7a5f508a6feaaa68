# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location in each clock domain
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

read_stage 5_3_detail_place

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Stitch settings
# ------------------------------------------------------------------------------

# Rows of flops are swept in bands this tall, close to the square root of three
# times the area per flop, which keeps each chain's wire near its minimum
set band_height_um  2.7
set out_buffer      $pass_buffer

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# Walks back from a clock pin's net through buffers, inverters and clock gates
# to the clock port, counting inversions on the way
proc clock_source {net} {
  global clock_cache
  set start $net
  set inversions 0
  while {1} {
    if {[info exists clock_cache($net)]} {
      lassign $clock_cache($net) port more
      set clock_cache($start) [list $port [expr {$inversions + $more}]]
      return $clock_cache($start)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_cache($start) [list [$bterm getName] $inversions]
        return $clock_cache($start)
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG*   { set net [[$inst findITerm CLK] getNet] }
      BUF*   { set net [[$inst findITerm A] getNet] }
      INV*   { set net [[$inst findITerm A] getNet]; incr inversions }
      default { error "clock net [$net getName] is driven by $master [$inst getName]" }
    }
  }
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock inversions
  if {$inversions % 2} {
    error "[$inst getName] is clocked on the falling edge of $clock"
  }
  if {![dict exists $chain_plan $clock]} {
    error "[$inst getName] is clocked by $clock, which has no chain"
  }
  dict lappend domain_flops $clock $inst
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Each domain is cut into one vertical strip a chain, of equal flop counts. A
# chain runs down the left half of its strip and back up the right half, so it
# starts and ends near the scan ports on the north edge.
proc snake {keys band going_down} {
  set by_row [dict create]
  foreach key $keys {
    set row [expr {int([lindex $key 2] / $band)}]
    dict lappend by_row [expr {$going_down ? -$row : $row}] $key
  }
  set order {}
  set sweep 0
  foreach row [lsort -integer [dict keys $by_row]] {
    set direction [expr {$sweep % 2 ? "-decreasing" : "-increasing"}]
    foreach key [lsort -integer -index 1 $direction [dict get $by_row $row]] {
      lappend order [lindex $key 0]
    }
    incr sweep
  }
  return $order
}

set band [expr {int($band_height_um * [$block getDefUnits])}]
set chains [dict create]
dict for {clock chain_ids} $chain_plan {
  set keys  [lsort -integer -index 1 [lmap inst [dict get $domain_flops $clock] {list $inst {*}[$inst getLocation]}]]
  set count [llength $keys]
  set strips [llength $chain_ids]
  set first 0
  set index 0
  foreach chain $chain_ids {
    incr index
    set last  [expr {$index * $count / $strips}]
    set strip [lrange $keys $first [expr {$last - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
      [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [snake [lrange $strip $half end] $band 0]]

    set order [chain_with_end $order $first_stage]
    dict set chains $chain [dict create clock $clock flops $order]
    set first $last
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# The last flop drives scan_out through a buffer placed beside it, so the port
# wire does not load its functional net. The buffer takes the place of the tie
# cell that held the port low.
lassign $out_buffer buffer_name buffer_in buffer_out
set buffer_master [$db findMaster $buffer_name]
dict for {chain plan} $chains {
  # The port reaches its first flop through a buffer placed at the port
  set in_port  [$block findBTerm scan_in\[$chain\]]
  set in_net   [odb::dbNet_create $block scan_in_buffered_$chain]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm $buffer_in]  connect [$in_port getNet]
  [$in_buffer findITerm $buffer_out] connect $in_net
  set in_box [$in_port getBBox]
  $in_buffer setLocation [$in_box xMin] [$in_box yMin]
  $in_buffer setPlacementStatus PLACED
  set previous $in_net
  foreach inst [dict get $plan flops] {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [[$tie getMaster] getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm $buffer_in]  connect $previous
  [$buffer findITerm $buffer_out] connect $out_net
  $buffer setLocation {*}[[lindex [dict get $plan flops] end] getLocation]
  $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $report_dir/5_4_check_placement.rpt

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

write_chain_report $chain_plan $report_dir/5_4_scan_stitch.chains.rpt
puts "stitched [dict size $chains] chains"

write_stage 5_4_scan_stitch
