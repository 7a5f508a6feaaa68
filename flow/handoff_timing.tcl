# ==============================================================================
# handoff_timing.tcl
# Slack and port arcs shared by the hand-off checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

proc worst_slack_at {scene side} {
  set worst {}
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Ports of the hand-off netlist, as {direction range name}
proc netlist_ports {netlist} {
  set ports {}
  set source [open $netlist]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    }
  }
  close $source
  return $ports
}

# Every port bit of the hand-off netlist, as {direction bit}
proc netlist_port_bits {netlist} {
  set bits {}
  foreach port [netlist_ports $netlist] {
    lassign $port direction range name
    if {![regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
      lappend bits [list $direction $name]
      continue
    }
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
      lappend bits [list $direction "$name\[$index\]"]
    }
  }
  return $bits
}

# The clock of each port's budget in an SDC written by write_sdc
proc sdc_port_clocks {sdc} {
  set clocks [dict create]
  set source [open $sdc]
  while {[gets $source line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} $line -> direction clock port]} {
      if {![dict exists $clocks $port]} {
        dict set clocks $port $clock
      }
    }
  }
  close $source
  return $clocks
}

# ------------------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------------------

# A Liberty model counts every arc from the clock edge at the port, without
# uncertainty, derates or port budgets. The block is timed alike, so a port's
# figure is the arc itself: budgets of 0 against a clock without uncertainty.
proc clear_port_budgets {} {
  foreach clock [get_clocks *] {
    set_clock_uncertainty 0 $clock
  }
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
}

# Setup and hold requirement (ps) of each input bit to one clock, with the
# budgets of every input on that clock. Paths to the other clock's registers
# are left out, since a model arc is relative to the clock that captures.
# Rows are {kind port clock transition - value far-end}.
proc input_arcs {clock bits} {
  set clock_object [get_clocks $clock]
  set period [get_property $clock_object period]
  unset_input_delay [all_inputs]
  set_input_delay 0 -clock $clock_object [get_ports $bits]
  set rows {}
  foreach bit $bits {
    foreach {kind side} {setup max hold min} {
      foreach transition {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${transition}_from [get_ports $bit] -to $clock_object -path_delay $side] {
          set end_clock [get_property $end endpoint_clock]
          if {$end_clock eq "NULL" || $end_clock eq "" || [get_name $end_clock] ne $clock} {
            continue
          }
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set far [get_full_name [get_property $end endpoint]]
          }
        }
        if {$worst eq ""} {
          continue
        }
        set value [expr {$kind eq "setup" ? $period - $worst : -$worst}]
        lappend rows [list $kind $bit $clock $transition - [format %.4f $value] $far]
      }
    }
  }
  return $rows
}

# Latest and earliest clock-to-output (ps) of each output bit, with the
# external load (fF) of each bit given in a dictionary. Rows are
# {kind port clock transition load value far-end}.
proc output_arcs {bits port_clocks loads} {
  set rows {}
  foreach bit $bits {
    set_load -pin_load [dict get $loads $bit] [get_ports $bit]
  }
  foreach bit $bits {
    set clock [dict get $port_clocks $bit]
    set clock_object [get_clocks $clock]
    set period [get_property $clock_object period]
    set_output_delay 0 -clock $clock_object [get_ports $bit]
    foreach {kind side} {late max early min} {
      foreach transition {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${transition}_to [get_ports $bit] -path_delay $side] {
          set start_clock [get_property $end startpoint_clock]
          if {$start_clock eq "NULL" || $start_clock eq "" || [get_name $start_clock] ne $clock} {
            continue
          }
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set far [get_full_name [get_property $end startpoint]]
          }
        }
        if {$worst eq ""} {
          continue
        }
        set value [expr {$kind eq "late" ? $period - $worst : $worst}]
        set load  [format %.3f [dict get $loads $bit]]
        lappend rows [list $kind $bit $clock $transition $load [format %.4f $value] $far]
      }
    }
  }
  return $rows
}

# Earliest and latest insertion of one clock, with the sinks
proc clock_insertion {clock} {
  with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
  set sinks {}
  foreach line [split $text \n] {
    if {[regexp {network latency (\S+)} $line -> pin]} {
      lappend sinks $pin
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early [lindex $sinks 0] $late [lindex $sinks end]]
    }
  }
  error "no latency of $clock in the clock latency report"
}
