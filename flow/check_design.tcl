# ==============================================================================
# check_design.tcl
# Constraint, macro and supply checks of one mode
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
read_stage $stage
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every object query in the SDC must find something. The queries are wrapped
# while it is read, and any warning from the reader fails too. A query of the
# objects of others only follows one that was already held to this.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_design_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check_design_COMMAND {*}$args]
    if {[llength $found] == 0 && "-of_objects" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}

set_wire_parasitics
set sdc_log $report_dir/$stage.$mode.sdc.log
sta::redirect_file_begin $sdc_log
set status [catch {read_mode $mode} message]
sta::redirect_file_end

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::check_design_$command ::$command
}

if {$status} {
  fail "$mode constraints do not read: $message"
}
foreach query $empty_queries {
  fail "$mode query matches nothing: $query"
}
set reader_lines [split [string trim [exec cat $sdc_log]] "\n"]
foreach line $reader_lines {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "$mode constraints: $line"
  }
}

estimate_parasitics -placement
set setup_report $report_dir/$stage.$mode.check_setup.rpt
check_setup -verbose > $setup_report

# OpenSTA drops the rising arc of an ICG whose SE is held at 1, so in shift the
# registers, SRAMs and clock gates behind clock gates look unconstrained here,
# and so do registers and output ports fed only by them, while sign-off times
# them all. Those
# endpoints are counted apart and any other fails.
proc clock_pin_of {inst} {
  set pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
  if {[llength $pin] != 1 && [string match ICG* [get_property $inst ref_name]]} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  }
  return $pin
}

proc behind_clock_gate {inst} {
  global gate_by_net
  set clock [clock_pin_of $inst]
  if {[llength $clock] != 1} {
    return 0
  }
  set net [get_full_name [get_nets -of_objects $clock]]
  if {![dict exists $gate_by_net $net]} {
    dict set gate_by_net $net [driven_by_clock_gate $clock]
  }
  return [dict get $gate_by_net $net]
}

proc driven_by_clock_gate {clock} {
  while {[llength $clock] == 1} {
    set driver [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      return 0
    }
    set clock [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return 0
}

proc untimed_by_clock_gate {pin} {
  if {[behind_clock_gate [get_cells -of_objects $pin]]} {
    return 1
  }
  return [fed_by_clock_gates $pin]
}

# A pin or output port whose every start point is behind a clock gate
proc fed_by_clock_gates {sink} {
  set sources [get_fanin -to $sink -startpoints_only -flat]
  if {![llength $sources]} {
    return 0
  }
  foreach source $sources {
    if {[get_property $source is_port] || ![behind_clock_gate [get_cells -of_objects $source]]} {
      return 0
    }
  }
  return 1
}

set gate_by_net [dict create]
set gated 0
set open_lines {}
foreach line [split [string trim [exec cat $setup_report]] "\n"] {
  set name [string trim $line]
  # Output ports count too: behind the block clock gate, every output
  # register is gated
  if {$mode eq "shift" && [string match "  *" $line]} {
    if {[llength [get_pins -quiet $name]] == 1} {
      set untimed [untimed_by_clock_gate [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set untimed [fed_by_clock_gates [get_ports $name]]
    } else {
      set untimed 0
    }
    if {$untimed} {
      incr gated
      continue
    }
  }
  if {$name ne "" && ![regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $name]} {
    lappend open_lines $name
  }
}
if {$gated} {
  puts "note: $gated $mode endpoints behind clock gates with SE held at 1 are left to sign-off"
}
if {[llength $open_lines]} {
  fail "$mode check_setup:\n[join $open_lines \n]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins unconnected in all"
}

# Cells reach the rails only once they are legal, so a globally placed
# database has its grid checked alone
set grid_args {}
if {[string match "*global*" $stage]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args -error_file $report_dir/$stage.$net.grid.rpt} message]} {
    fail "$net grid: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_design $stage $mode: $failures failed"
  exit 1
}
puts "check_design $stage $mode: clean"
