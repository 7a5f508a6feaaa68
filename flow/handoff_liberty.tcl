# ==============================================================================
# handoff_liberty.tcl
# Late and early Liberty models of one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set spef        $handoff_dir/madoc_pal_$corner.spef
set late_lib    $handoff_dir/madoc_pal_$corner.lib
set early_lib   $handoff_dir/madoc_pal_${corner}_early.lib

# One corner a session, or the fast model takes the slow clock-to-output
suppress_message STA 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/6_final.odb
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The functional SDC as handed off, less its driving cells, which the model
# would count into every arc from a port (the clock ports' into all of them).
# The port budgets lose their reference pins, since the arcs below set delays
# of their own, which OpenSTA can't do safely over a delay with a reference
# pin. The reset ports lose their set_max_delay bounds, because Liberty has
# no arc for a bound that ignores clock latency. Their arcs are then plain
# recovery checks against each clock, and the chip sets its own bound.
set model_sdc $handoff_dir/checks/madoc_pal_func.model.sdc
set source [open $handoff_dir/madoc_pal_func.sdc]
set text   [string map [list "\\\n" " "] [read $source]]
close $source
set target [open $model_sdc w]
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {[regexp {^set_max_delay .*-from \[get_ports } $line]} {
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  puts $target $line
}
close $target
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Late model from OpenSTA
# ------------------------------------------------------------------------------

# Its setup and hold arcs are kept. Its clock-to-output tables are replaced
# below, because write_timing_model adds the output driver's own table delay
# for the load to the arrival at an unloaded pin, which leaves out the wire
# between driver and pin (about 1 ps at 10 fF) and comes out optimistic.
write_timing_model -library_name madoc_pal_$corner -cell_name madoc_pal $late_lib

set source [open $late_lib]
set model_lines [split [read $source] \n]
close $source

set pin       {}
set direction [dict create]
set pin_cap   [dict create]
set axis      [dict create]
foreach line $model_lines {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^    bus\(} $line]} {
    set pin {}
  }
  if {$pin eq ""} {
    continue
  }
  if {[regexp {^\s*direction : (\w+);} $line -> value]} {
    dict set direction $pin $value
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> value]} {
    dict set pin_cap $pin $value
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {[dict get $direction $pin] eq "output" && $type ne "rising_edge"} {
      error "$late_lib: $pin has a $type arc, which the early model would not cover"
    }
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
    if {[dict get $direction $pin] eq "output"} {
      dict set axis $pin [lmap value [split $values ,] {string trim $value}]
    }
  }
}
set outputs [dict keys [dict filter $direction value output]]
set port_clocks [sdc_port_clocks $model_sdc]

# ------------------------------------------------------------------------------
# Block at the table loads
# ------------------------------------------------------------------------------

# Each table is indexed by the total load, which a chip takes as its own load
# plus the model pin's capacitance (up to 14.7 fF on a scan output without a
# pin buffer). The block is timed at the driver table's loads and the
# midpoints between them, and the table's index is those loads plus the pin
# capacitance. The model is built without derates. The parasitics are read
# again after every change of load, because OpenSTA keeps the wires reduced
# for the load they were first timed with (1.3 ps early at 20 fF on
# res_tdata[0] at SS).
unset_timing_derate
clear_port_budgets

proc halves {values} {
  set result {}
  foreach low [lrange $values 0 end-1] high [lrange $values 1 end] {
    lappend result $low [expr {($low + $high) / 2.0}]
  }
  lappend result [lindex $values end]
  return $result
}

# Steps of every output, on its own driver's loads (res_tvalid's driver
# starts at 2.88 fF and ends at 184.32 fF)
set steps {}
foreach bit $outputs {
  foreach load [halves [halves [dict get $axis $bit]]] {
    lappend steps [format %.3f $load]
  }
}
set steps [lsort -real -unique $steps]
set timed [dict create]
foreach load $steps {
  set_load -pin_load $load [get_ports $outputs]
  read_spef $spef
  set loads [dict create]
  foreach bit $outputs {
    dict set loads $bit $load
  }
  foreach row [output_arcs $outputs $port_clocks $loads] {
    lassign $row kind bit clock transition load value
    dict set timed [list $bit $kind cell_$transition $load] $value
  }
  set load [format %.3f $load]
  foreach bit $outputs {
    foreach transition {rise fall} {
      dict set timed [list $bit late ${transition}_transition $load] [get_property [get_ports $bit] slew_max_$transition]
      dict set timed [list $bit early ${transition}_transition $load] [get_property [get_ports $bit] slew_min_$transition]
    }
  }
}

# The block's curve bends between indices, so a straight line between two
# table values can pass on the optimistic side of it (0.004 ps at 10 fF on
# res_tdata[0] at SS). Both ends of such an interval move by the gap found at
# its midpoint, up for the late model and down for the early one.
set tables [dict create]
foreach bit $outputs {
  set index [halves [dict get $axis $bit]]
  set points [llength $index]
  foreach kind {late early} {
    foreach table {cell_rise cell_fall rise_transition fall_transition} {
      set values {}
      foreach load [halves $index] {
        set key [list $bit $kind $table [format %.3f $load]]
        if {![dict exists $timed $key]} {
          error "$bit: no $kind $table at $load fF"
        }
        lappend values [dict get $timed $key]
      }
      set sign [expr {$kind eq "late" ? 1.0 : -1.0}]
      set shift [lrepeat $points 0.0]
      for {set point 0} {$point + 1 < $points} {incr point} {
        set low  [lindex $values [expr {2 * $point}]]
        set mid  [lindex $values [expr {2 * $point + 1}]]
        set high [lindex $values [expr {2 * $point + 2}]]
        set gap  [expr {$sign * ($mid - ($low + $high) / 2.0)}]
        foreach end [list $point [expr {$point + 1}]] {
          lset shift $end [expr {max([lindex $shift $end], $gap)}]
        }
      }
      set final {}
      for {set point 0} {$point < $points} {incr point} {
        lappend final [expr {[lindex $values [expr {2 * $point}]] + $sign * [lindex $shift $point]}]
      }
      dict set tables [list $bit $kind $table] $final
    }
  }
  dict set tables [list $bit index] [lmap load $index {format %.5f [expr {$load + [dict get $pin_cap $bit]}]}]
}

# ------------------------------------------------------------------------------
# Late and early models
# ------------------------------------------------------------------------------

# Late values are rounded up and early values down, so that the printed
# table is never on the optimistic side of the block
proc write_model {file library comment kind lines tables} {
  set target [open $file w]
  set pin {}
  set table {}
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*comment\s*:)} $line -> head]} {
      set line "$head \"$comment\";"
    } elseif {[regexp {^    (pin|bus)\("([^"]+)"\)} $line -> group pin]} {
      set table {}
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$table ne "" && [dict exists $tables [list $pin index]] && [regexp {^(\s*index_1\(")} $line -> head]} {
      set line "$head[join [dict get $tables [list $pin index]] {, }]\");"
    } elseif {$table ne "" && [dict exists $tables [list $pin $kind $table]] && [regexp {^(\s*values\(")} $line -> head]} {
      set values {}
      foreach value [dict get $tables [list $pin $kind $table]] {
        if {$kind eq "late"} {
          lappend values [format %.5f [expr {ceil($value * 1e5) / 1e5}]]
        } else {
          lappend values [format %.5f [expr {floor($value * 1e5) / 1e5}]]
        }
      }
      set line "$head[join $values ,]\");"
      set table {}
    }
    puts $target $line
  }
  close $target
}

write_model $late_lib  madoc_pal_$corner \
  "madoc_pal at $corner, late arcs, read with read_liberty -max" late $model_lines $tables
write_model $early_lib madoc_pal_${corner}_early \
  "madoc_pal at $corner, early arcs, read with read_liberty -min" early $model_lines $tables

# ------------------------------------------------------------------------------
# Block arcs for the check
# ------------------------------------------------------------------------------

# Every port bit, at the SDC's loads and at a third of each interval of the
# driver table, which lies inside an interval of the model's table, so that
# the check also sees the interpolation between points
set bits       [netlist_port_bits $handoff_dir/madoc_pal.v]
set clock_ports [lmap clock [get_clocks *] {get_full_name [get_property $clock sources]}]
set inputs     {}
foreach bit $bits {
  lassign $bit kind name
  if {$kind eq "input" && $name ni $clock_ports} {
    lappend inputs $name
  }
}

set constants {}
set sdc_loads [dict create]
set source [open $model_sdc]
while {[gets $source line] >= 0} {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend constants $port
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load port]} {
    dict set sdc_loads $port $load
  }
}
close $source

set check_loads [dict values $sdc_loads]
set driver_index [dict get $axis [lindex $outputs 0]]
foreach low [lrange $driver_index 0 end-1] high [lrange $driver_index 1 end] {
  lappend check_loads [format %.3f [expr {$low + ($high - $low) / 3.0}]]
}
set check_loads [lsort -real -unique $check_loads]

set rows {}
foreach clock {core_clk hclk} {
  lappend rows {*}[input_arcs $clock $inputs]
}
foreach load $check_loads {
  set loads [dict create]
  foreach bit $outputs {
    dict set loads $bit $load
  }
  set_load -pin_load $load [get_ports $outputs]
  read_spef $spef
  lappend rows {*}[output_arcs $outputs $port_clocks $loads]
}

# Inputs without an arc, with the reason
set timed [dict create]
foreach row $rows {
  dict set timed [lindex $row 1] 1
}
foreach bit $bits {
  lassign $bit kind name
  if {[dict exists $timed $name] || $kind ne "input"} {
    continue
  }
  if {$name in $clock_ports} {
    set reason clock
  } elseif {$name in $constants} {
    set reason "held by case analysis"
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    set reason "no load in the netlist"
  } else {
    set reason "no path found"
  }
  lappend rows [list none $name - - - - $reason]
}

# write_timing_model gives hclk no clock tree arc, so only the core clock's
# insertion is compared
lassign [clock_insertion core_clk] early early_sink late late_sink
lappend rows [list insertion_early core_clk core_clk - - [format %.4f $early] $early_sink]
lappend rows [list insertion_late  core_clk core_clk - - [format %.4f $late]  $late_sink]

set figures [open $handoff_dir/checks/arcs_$corner.block.tsv w]
foreach row $rows {
  if {[lindex $row 0] eq "none"} {
    puts $figures [join $row \t]
    continue
  }
  lassign $row kind port clock transition load value far
  set cell [get_cells -quiet -of_objects [get_pins -quiet $far]]
  if {[llength $cell] && [get_property $cell ref_name] in $macro_masters} {
    append far " (SRAM view, estimate)"
  }
  puts $figures [join [list $kind $port $clock $transition $load $value $far] \t]
}
close $figures
puts "block arcs: [llength $rows] rows at [llength $check_loads] output loads ([join $check_loads {, }] fF)"
