# ==============================================================================
# scan_chains.tcl
# Scan chain procedures shared by the stitch stage and the clock tree stage:
# reading chains back from the netlist, ordering them, stitching them and
# reporting them
# ==============================================================================

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc chain_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc chain_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc chain_port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Short open path over {key x y} items from the start point to the end
# point: nearest neighbour first, then 2-opt moves while any shortens the
# path. Returns the keys in order.
proc short_path {items start end} {
  set count [llength $items]
  if {$count <= 1} {
    return [lmap item $items {lindex $item 0}]
  }

  set left  $items
  set path  {}
  set point $start
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach item $left {
      set step [chain_distance [lrange $item 1 2] $point]
      if {$best < 0 || $step < $best_distance} {
        set best $index
        set best_distance $step
      }
      incr index
    }
    set item [lindex $left $best]
    lappend path $item
    set point [lrange $item 1 2]
    set left [lreplace $left $best $best]
  }

  # The ends are fixed, so every edge of the path may be exchanged
  set xs [concat [list [lindex $start 0]] [lmap item $path {lindex $item 1}] [list [lindex $end 0]]]
  set ys [concat [list [lindex $start 1]] [lmap item $path {lindex $item 2}] [list [lindex $end 1]]]
  set last [expr {$count + 1}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 2} {incr i} {
      set xi [lindex $xs $i]
      set yi [lindex $ys $i]
      set xa [lindex $xs [expr {$i + 1}]]
      set ya [lindex $ys [expr {$i + 1}]]
      set old_first [expr {abs($xi - $xa) + abs($yi - $ya)}]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set xj [lindex $xs $j]
        set yj [lindex $ys $j]
        set xb [lindex $xs [expr {$j + 1}]]
        set yb [lindex $ys [expr {$j + 1}]]
        set gain [expr {$old_first + abs($xj - $xb) + abs($yj - $yb)
                        - abs($xi - $xj) - abs($yi - $yj) - abs($xa - $xb) - abs($ya - $yb)}]
        if {$gain > 0} {
          set from [expr {$i + 1}]
          set xs   [lreplace $xs $from $j {*}[lreverse [lrange $xs $from $j]]]
          set ys   [lreplace $ys $from $j {*}[lreverse [lrange $ys $from $j]]]
          set path [lreplace $path $i [expr {$j - 1}] {*}[lreverse [lrange $path $i [expr {$j - 1}]]]]
          set xa $xj
          set ya $yj
          set old_first [expr {abs($xi - $xa) + abs($yi - $ya)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap item $path {lindex $item 0}]
}

# ------------------------------------------------------------------------------
# Chain end
# ------------------------------------------------------------------------------

# The flop nearest the end that is clocked from the port without a clock gate,
# and is no synchronizer's first stage, moves to the end: the flow's timer
# leaves a flop behind a clock gate held open by SE untimed, and scan_out with
# it. Behind the block clock gate only a few flops are free, and a chain far
# from them ends on its last flop that is no first stage; sign-off times that
# gated end.
proc chain_with_end {order first_stage} {
  set tail [expr {[llength $order] - 1}]
  set fallback -1
  while {$tail >= 0} {
    set candidate [lindex $order $tail]
    if {![string match $first_stage [$candidate getName]]} {
      if {$fallback < 0} {
        set fallback $tail
      }
      if {[clock_branch_head [[$candidate findITerm CLK] getNet]] eq "port"} {
        break
      }
    }
    incr tail -1
  }
  if {$tail < 0} {
    set tail $fallback
  }
  if {$tail < 0} {
    error "a chain has no flop to end on that is no synchronizer's first stage"
  }
  return [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# Walks back from an SI pin through buffers and inverters to the flop or scan
# input buffer that launches it. Returns the launcher (or "" when the path
# ends elsewhere), the cells passed from SI backward, and the inversions.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set cells {}
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match scan_in_buffer_* [$inst getName]]
        || ([string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN")} {
      return [list $inst $cells $inversions]
    }
    switch -glob $master {
      BUF* - HB* { }
      INV*       { incr inversions }
      default    { break }
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $cells $inversions]
}

# Chain id to {clock flops}, read back from each scan input buffer through the
# launcher of every SI pin
proc read_scan_chains {chain_plan} {
  set block [ord::get_db_block]
  set next [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set launcher [lindex [scan_source [$inst findITerm SI]] 0]
      if {$launcher eq ""} {
        error "SI of [$inst getName] is not launched by a flop or a scan input"
      }
      if {[dict exists $next $launcher]} {
        error "[$launcher getName] launches more than one SI"
      }
      dict set next $launcher $inst
    }
  }

  set chains [dict create]
  dict for {clock chain_ids} $chain_plan {
    foreach chain $chain_ids {
      set inst  [$block findInst scan_in_buffer_$chain]
      set flops {}
      while {[dict exists $next $inst]} {
        set inst [dict get $next $inst]
        lappend flops $inst
      }
      dict set chains $chain [dict create clock $clock flops $flops]
    }
  }
  return $chains
}

# ------------------------------------------------------------------------------
# Leaf order
# ------------------------------------------------------------------------------

# New flop order of every chain, after the clock tree. The flops of a domain
# are grouped by the net on their CLK pin (their leaf); the leaves are sorted
# by their centre in x and cut into one strip a chain, of the chain's present
# length, so that at most one leaf is split at each cut. Each chain visits its
# leaves along a short path from its scan input to its scan output, and the
# flops of a leaf along a short path from the one nearest the last flop to the
# next leaf. Lengths, ports and domains stay as they were.
proc leaf_scan_order {chains first_stage} {
  set by_clock [dict create]
  dict for {chain plan} $chains {
    dict lappend by_clock [dict get $plan clock] $chain
  }

  set orders [dict create]
  dict for {clock chain_ids} $by_clock {
    set leaves [dict create]
    foreach chain $chain_ids {
      foreach inst [dict get $chains $chain flops] {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[$inst getLocation]]
      }
    }
    set keyed {}
    dict for {net flops} $leaves {
      lappend keyed [list $net {*}[chain_centroid $flops]]
    }

    set queue {}
    foreach leaf [lsort -real -index 1 $keyed] {
      lappend queue [lsort -integer -index 1 [dict get $leaves [lindex $leaf 0]]]
    }
    set strips [dict create]
    foreach chain $chain_ids {
      set need  [llength [dict get $chains $chain flops]]
      set strip {}
      while {$need > 0} {
        set flops [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength $flops] > $need} {
          set queue [linsert $queue 0 [lrange $flops $need end]]
          set flops [lrange $flops 0 [expr {$need - 1}]]
        }
        lappend strip $flops
        incr need -[llength $flops]
      }
      dict set strips $chain $strip
    }

    foreach chain $chain_ids {
      set start  [chain_port_point scan_in\[$chain\]]
      set end    [chain_port_point scan_out\[$chain\]]
      set groups [dict get $strips $chain]
      set index  0
      set keyed  {}
      foreach flops $groups {
        lappend keyed [list $index {*}[chain_centroid $flops]]
        incr index
      }
      set leaf_order [short_path $keyed $start $end]

      set order {}
      set point $start
      set count [llength $leaf_order]
      for {set position 0} {$position < $count} {incr position} {
        set flops [lindex $groups [lindex $leaf_order $position]]
        if {$position + 1 < $count} {
          set exit [chain_centroid [lindex $groups [lindex $leaf_order [expr {$position + 1}]]]]
        } else {
          set exit $end
        }
        set entry_flop [lindex [lsort -integer -index 0 \
          [lmap flop $flops {list [chain_distance [lrange $flop 1 2] $point] {*}$flop}]] 0 1]
        set rest {}
        foreach flop $flops {
          if {[lindex $flop 0] ne $entry_flop} {
            lappend rest $flop
          }
        }
        set entry [lrange [lsearch -exact -inline -index 0 $flops $entry_flop] 1 2]
        set leaf_flops [concat [list $entry_flop] [short_path $rest $entry $exit]]
        lappend order {*}$leaf_flops
        set point [[lindex $leaf_flops end] getLocation]
      }
      dict set orders $chain [dict create clock $clock flops [chain_with_end $order $first_stage]]
    }
  }
  return $orders
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Takes out the buffers between an SI pin (or the scan output buffer's input)
# and its launcher that drive nothing else, from the pin backward, and leaves
# the pin unconnected. A buffer that also drives functional loads stays.
proc free_scan_input {iterm} {
  set removed 0
  lassign [scan_source $iterm] launcher cells
  set load $iterm
  set dedicated {}
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    set loads  {}
    foreach other [$output getITerms] {
      if {[$other getInst] ne $cell} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1 || [lindex $loads 0] ne $load || [llength [$output getBTerms]] > 0} {
      break
    }
    lappend dedicated $cell
    set load [$cell findITerm A]
  }
  $iterm disconnect
  foreach cell $dedicated {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Connects every chain in its new order: the scan input buffer to the first
# SI, each QN to the next SI and the last QN to the scan output buffer, which
# moves beside its new last flop. Returns the cells taken out.
proc restitch_scan_chains {orders} {
  set block [ord::get_db_block]
  set removed 0
  dict for {chain plan} $orders {
    set flops [dict get $plan flops]
    foreach inst $flops {
      incr removed [free_scan_input [$inst findITerm SI]]
    }
    set out_buffer [$block findInst scan_out_buffer_$chain]
    set out_input  [$out_buffer findITerm A]
    incr removed [free_scan_input $out_input]

    set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $out_input connect $previous
    $out_buffer setLocation {*}[[lindex $flops end] getLocation]
    $out_buffer setPlacementStatus PLACED
  }
  return $removed
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# One line a chain, read back from the netlist: length, wire from the scan
# input through every flop to the scan output (um, Manhattan), parity (SDFH
# stores SI and drives QN, so every flop inverts, as does each inverter on an
# SI path), hops between flops on one leaf net and between leaves, and the
# leaves visited. The scan shift test reads the chain, length and parity
# columns.
proc write_chain_report {chain_plan file} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set chains [read_scan_chains $chain_plan]
  set report [open $file w]
  puts $report [format "%-5s %-9s %6s %8s %-7s %6s %7s %6s %-50s %s" \
    chain domain length wire_um parity within between leaves first_flop last_flop]
  set totals {0 0 0 0}
  dict for {chain plan} $chains {
    set flops [dict get $plan flops]
    set points [list [chain_port_point scan_in\[$chain\]]]
    set inversions 0
    set within 0
    set between 0
    set leaves [dict create]
    set previous ""
    foreach inst $flops {
      lappend points [$inst getLocation]
      incr inversions [lindex [scan_source [$inst findITerm SI]] 2]
      set leaf [[$inst findITerm CLK] getNet]
      dict set leaves $leaf 1
      if {$previous ne ""} {
        if {[[$previous findITerm CLK] getNet] eq $leaf} {
          incr within
        } else {
          incr between
        }
      }
      set previous $inst
    }
    incr inversions [lindex [scan_source [[$block findInst scan_out_buffer_$chain] findITerm A]] 2]
    lappend points [chain_port_point scan_out\[$chain\]]
    set wire 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      incr wire [chain_distance $from $to]
    }
    set parity [expr {([llength $flops] + $inversions) % 2 ? "invert" : "true"}]
    puts $report [format "%-5d %-9s %6d %8.0f %-7s %6d %7d %6d %-50s %s" $chain [dict get $plan clock] \
      [llength $flops] [expr {double($wire) / $units}] $parity $within $between [dict size $leaves] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set totals [lmap total $totals add [list [llength $flops] [expr {double($wire) / $units}] $within $between] {
      expr {$total + $add}
    }]
  }
  puts $report [format "%-15s %6d %8.0f %-7s %6d %7d" total [lindex $totals 0] [lindex $totals 1] "" \
    [lindex $totals 2] [lindex $totals 3]]
  close $report
  return $totals
}
