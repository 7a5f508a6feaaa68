# ==============================================================================
# route_common.tcl
# Procedures shared by the stages that change a routed database: the routed
# ECO and the router-violation repair
# ==============================================================================

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Boxes by the tiles of a coarse grid, so that a shape meets only its tiles'
proc box_tiles {boxes tile halo} {
  set tiles [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    for {set i [expr {($x0 - $halo) / $tile}]} {$i <= ($x1 + $halo) / $tile} {incr i} {
      for {set j [expr {($y0 - $halo) / $tile}]} {$j <= ($y1 + $halo) / $tile} {incr j} {
        dict lappend tiles $i,$j $grown
      }
    }
  }
  return $tiles
}

proc box_meets {tiles tile x0 y0 x1 y1} {
  for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
    for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
      if {![dict exists $tiles $i,$j]} {
        continue
      }
      foreach box [dict get $tiles $i,$j] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Nets of the placed cells in a changed cell's row within halo_um of it
proc abutting_cell_nets {block boxes halo_um} {
  set halo  [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set tile  [expr {20 * [$block getDbUnitsPerMicron]}]
  set tiles [box_tiles $boxes $tile $halo]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    # Rows abut, so a cell in the next row meets the halo only at its edge
    if {![box_meets $tiles $tile [$box xMin] [expr {[$box yMin] + 1}] [$box xMax] [expr {[$box yMax] - 1}]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Nets with a wire or via shape on the given layers over a changed cell
proc nets_over_boxes {block boxes layers halo_um} {
  set halo  [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set tile  [expr {20 * [$block getDbUnitsPerMicron]}]
  set tiles [box_tiles $boxes $tile $halo]
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    set over 0
    while {!$over && [$paths getNextPath $path]} {
      while {[$paths getNextShape $pshape]} {
        if {[[$pshape cget -layer] getName] ni $layers} {
          continue
        }
        set rect [[$pshape cget -shape] getBox]
        if {[box_meets $tiles $tile [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
          set over 1
          break
        }
      }
    }
    if {$over} {
      lappend nets $net
    }
  }
  return $nets
}

# Runs the detailed router. It can stop with DRT-1231 (a pin without an
# access point) on a pin of an untouched net beside the changes; that net then
# loses its wires and routing starts again, up to the given number of
# attempts in all. Returns the nets whose wires were removed. With last_stop
# set to return, a stop in the last attempt returns those nets unrouted
# instead of raising the error.
proc route_with_access_retries {block route_command attempts stage {last_stop error}} {
  set removed {}
  set attempt 1
  while {[catch {tee -variable route_log $route_command} message]} {
    set stuck [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$stuck eq "" || ($attempt >= $attempts && $last_stop ne "return")} {
      error $message $::errorInfo
    }
    foreach {line pin} $stuck {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [signal_net [$iterm getNet]]} {
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend removed $net
        puts "$stage: wires of [$net getName] removed for $pin"
      }
    }
    if {$attempt >= $attempts} {
      return $removed
    }
    incr attempt
  }
  return $removed
}

# The violations in a router's report, each as a list of its type, its boxes
# in database units, and the nets and cells that it names. A violation
# without a box, or a line that is none of the three kinds, is an error.
proc drc_report_markers {block report} {
  set unit [$block getDbUnitsPerMicron]
  set number {(-?[0-9]+(?:\.[0-9]+)?)}
  set markers {}
  set current {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      if {$current ne "" && ![llength [dict get $current boxes]]} {
        close $channel
        error "$report: violation [dict get $current type] has no box"
      }
      if {$current ne ""} {
        lappend markers $current
      }
      set current [dict create type $type boxes {} nets {} insts {}]
    } elseif {$current ne "" && [regexp {^srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict lappend current nets $name
        } elseif {[regexp {^inst:(.*)$} $source -> name]} {
          dict lappend current insts $name
        }
      }
    } elseif {$current ne "" &&
              [regexp "^bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" \
                 $line -> x0 y0 x1 y1 layer]} {
      dict lappend current boxes [list [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
                                       [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] $layer]
    } else {
      close $channel
      error "$report: unparsed line: $line"
    }
  }
  close $channel
  if {$current ne ""} {
    if {![llength [dict get $current boxes]]} {
      error "$report: violation [dict get $current type] has no box"
    }
    lappend markers $current
  }
  return $markers
}
