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
# Output nets alone
# ------------------------------------------------------------------------------

# OpenSTA keeps a driver's wires reduced for the load they were first timed
# with (1.3 ps early at 20 fF on res_tdata[0] at SS), so the parasitics of the
# output nets must be read again after every change of load. They are copied
# into a SPEF of their own, which reads in under a second where the whole
# file takes about 24 s. The copy is checked against the whole file below.
proc output_net_spef {spef ports file} {
  set wanted [dict create]
  foreach port $ports {
    dict set wanted $port 1
  }
  set header {}
  set names  [dict create]
  set nets   {}
  set net    {}
  set keep   0
  set section header
  set source [open $spef]
  while {[gets $source line] >= 0} {
    if {$section eq "header"} {
      if {$line eq "*NAME_MAP"} {
        set section names
      } else {
        lappend header $line
      }
      continue
    }
    if {$section eq "names"} {
      if {[regexp {^\*([0-9]+) (\S+)} $line -> id name]} {
        dict set names $id $name
        continue
      }
      if {![string match {\*D_NET *} $line]} {
        continue
      }
      set section nets
    }
    if {[string match {\*D_NET *} $line]} {
      set net  {}
      set keep 0
    }
    lappend net $line
    if {[regexp {^\*P (\S+) } $line -> port] && [dict exists $wanted $port]} {
      set keep 1
    }
    if {$line eq "*END" && $keep} {
      lappend nets {*}$net {}
    }
  }
  close $source

  set used [dict create]
  foreach line $nets {
    foreach {- id} [regexp -all -inline {\*([0-9]+)} $line] {
      dict set used $id 1
    }
  }
  set target [open $file w]
  puts $target [join $header \n]
  puts $target "*NAME_MAP"
  foreach id [lsort -integer [dict keys $used]] {
    if {[dict exists $names $id]} {
      puts $target "*$id [dict get $names $id]"
    }
  }
  puts $target ""
  puts $target [join $nets \n]
  close $target
}

set output_spef $handoff_dir/checks/madoc_pal_${corner}_outputs.spef
output_net_spef $spef $outputs $output_spef

# ------------------------------------------------------------------------------
# Block against load
# ------------------------------------------------------------------------------

# The model is built without derates
unset_timing_derate
clear_port_budgets

# Times each output at its own load, given as a dictionary of %.3f loads, and
# keeps every figure in timed as {bit load {kind table}}
proc time_outputs {loads} {
  global output_spef port_clocks timed
  set bits [dict keys $loads]
  foreach bit $bits {
    set_load -pin_load [dict get $loads $bit] [get_ports $bit]
  }
  read_spef $output_spef
  set rows [output_arcs $bits $port_clocks $loads]
  foreach row $rows {
    lassign $row kind bit clock transition load value
    dict set timed $bit $load [list $kind cell_$transition] $value
  }
  foreach bit $bits {
    set load [dict get $loads $bit]
    foreach transition {rise fall} {
      dict set timed $bit $load [list late ${transition}_transition] [get_property [get_ports $bit] slew_max_$transition]
      dict set timed $bit $load [list early ${transition}_transition] [get_property [get_ports $bit] slew_min_$transition]
    }
  }
  return $rows
}

proc figure {bit load kind table} {
  global timed
  if {![dict exists $timed $bit $load [list $kind $table]]} {
    error "$bit: no $kind $table at $load fF"
  }
  return [dict get $timed $bit $load [list $kind $table]]
}

set timed [dict create]
set tables_of {cell_rise cell_fall rise_transition fall_transition}

# Every driver's loads, on every output, so that no table is extrapolated
# inside the range of another (res_tvalid's driver runs from 2.88 to
# 184.32 fF, the others from 1.44 to 92.16 fF)
set driver_loads {}
foreach bit $outputs {
  foreach load [dict get $axis $bit] {
    lappend driver_loads [format %.3f $load]
  }
}
set driver_loads [lsort -real -unique $driver_loads]
set pending [dict create]
foreach bit $outputs {
  dict set pending $bit [lmap low [lrange $driver_loads 0 end-1] high [lrange $driver_loads 1 end] {list $low $high 1e9}]
}
foreach load $driver_loads {
  set loads [dict create]
  foreach bit $outputs {
    dict set loads $bit $load
  }
  time_outputs $loads
}

# The block's delay against load is not smooth. It steps by up to 1.6 ps
# within 1 fF (hresp at 31.5 fF, res_tdata[0] near 50 fF at SS) and jitters
# by 0.4 ps on the scan outputs. Each interval is therefore halved, per
# output, until the delay at its midpoint lies within 0.1 ps of the straight
# line between its ends, or it is narrower than 0.04 fF. Every output probes
# one midpoint per pass, the interval with the largest gap first. A pass
# costs a full timing update (about 6 s), so the halving stops after 100
# passes and the intervals still open are taken as they are.
set straight  0.1
set narrowest 0.04
set budget    100
set accepted  [dict create]
set probes    0
set passes    0
set cut_short 0
while {1} {
  set loads [dict create]
  dict for {bit intervals} $pending {
    if {[llength $intervals]} {
      set intervals [lsort -real -decreasing -index 2 $intervals]
      dict set pending $bit $intervals
      lassign [lindex $intervals 0] low high
      dict set loads $bit [format %.3f [expr {($low + $high) / 2.0}]]
    }
  }
  if {![dict size $loads] || $passes >= $budget} {
    break
  }
  time_outputs $loads
  incr passes
  incr probes [dict size $loads]
  if {$passes % 10 == 0} {
    puts "pass $passes: [dict size $loads] outputs open"
  }

  dict for {bit middle} $loads {
    set intervals [dict get $pending $bit]
    lassign [lindex $intervals 0] low high
    set intervals [lrange $intervals 1 end]
    set fraction [expr {($middle - $low) / ($high - $low)}]
    set worst 0.0
    foreach kind {late early} {
      foreach table {cell_rise cell_fall} {
        set low_value  [figure $bit $low $kind $table]
        set high_value [figure $bit $high $kind $table]
        set line [expr {$low_value + $fraction * ($high_value - $low_value)}]
        set worst [expr {max($worst, abs([figure $bit $middle $kind $table] - $line))}]
      }
    }
    if {$worst <= $straight || $high - $low < $narrowest} {
      dict lappend accepted $bit [list $low $high $middle]
    } else {
      lappend intervals [list $low $middle $worst] [list $middle $high $worst]
    }
    dict set pending $bit $intervals
  }
}

# An interval left open moves by twice the gap of the interval it was cut
# from, which bounds a single step inside it
dict for {bit intervals} $pending {
  foreach interval $intervals {
    lassign $interval low high gap
    incr cut_short
    dict lappend accepted $bit [list $low $high {} [expr {min($gap, 10.0)}]]
  }
}
puts "block against load: $probes midpoints in $passes passes, $cut_short intervals left open"

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# The table holds the block's own value at the ends of every accepted
# interval. An interval with a single kink or step strays from its line by
# at most twice the gap at its midpoint, so its line moves by that much and
# 0.1 ps more, up for the late model and down for the early one. The extra
# 0.1 ps covers a kink and a bend of opposite sign in one interval
# (res_tdata[27] early at 10 fF, 0.02 ps). An index point takes the larger
# move of the two intervals beside it. Where its neighbour moves less, a
# point 0.02 fF inside the neighbour carries the neighbour's own line, so
# that the move across a step stays within that distance of it.
set floor   0.1
set tables  [dict create]
set largest [dict create late 0.0 early 0.0]
set points  {}
foreach bit $outputs {
  set intervals [lsort -real -index 0 [dict get $accepted $bit]]
  set index [list [lindex $intervals 0 0]]
  foreach interval $intervals {
    lappend index [lindex $interval 1]
  }
  foreach kind {late early} {
    set sign [expr {$kind eq "late" ? 1.0 : -1.0}]
    foreach table $tables_of {
      set values [lmap load $index {figure $bit $load $kind $table}]
      set own {}
      set point 0
      foreach interval $intervals {
        lassign $interval low high middle parent
        set low_value  [lindex $values $point]
        set high_value [lindex $values [expr {$point + 1}]]
        if {$middle eq ""} {
          set gap [expr {2.0 * $parent + $floor}]
        } else {
          set line [expr {$low_value + ($middle - $low) / ($high - $low) * ($high_value - $low_value)}]
          set gap  [expr {2.0 * abs([figure $bit $middle $kind $table] - $line) + $floor}]
        }
        lappend own $gap
        if {[string match cell_* $table] && $gap > [dict get $largest $kind]} {
          dict set largest $kind $gap
          dict set largest ${kind}_at "$bit $table $low to $high fF"
        }
        incr point
      }

      set table_loads  {}
      set table_values {}
      set last [expr {[llength $index] - 1}]
      for {set point 0} {$point <= $last} {incr point} {
        set load  [lindex $index $point]
        set left  [expr {$point > 0 ? [lindex $own [expr {$point - 1}]] : 0.0}]
        set right [expr {$point < $last ? [lindex $own $point] : 0.0}]
        set shift [expr {max($left, $right)}]
        if {$point > 0 && $left < $shift} {
          set low  [lindex $index [expr {$point - 1}]]
          set step [expr {min(0.02, ($load - $low) / 4.0)}]
          set near [expr {$load - $step}]
          set low_value [lindex $values [expr {$point - 1}]]
          set line [expr {$low_value + ($near - $low) / ($load - $low) * ([lindex $values $point] - $low_value)}]
          lappend table_loads $near
          lappend table_values [expr {$line + $sign * $left}]
        }
        lappend table_loads $load
        lappend table_values [expr {[lindex $values $point] + $sign * $shift}]
        if {$point < $last && $right < $shift} {
          set high [lindex $index [expr {$point + 1}]]
          set step [expr {min(0.02, ($high - $load) / 4.0)}]
          set near [expr {$load + $step}]
          set high_value [lindex $values [expr {$point + 1}]]
          set line [expr {[lindex $values $point] + ($near - $load) / ($high - $load) * ($high_value - [lindex $values $point])}]
          lappend table_loads $near
          lappend table_values [expr {$line + $sign * $right}]
        }
      }
      lappend points [llength $table_loads]
      dict set tables [list $bit $kind $table] $table_values
      # A chip looks the table up at its own load plus the pin capacitance
      # (up to 14.7 fF on a scan output without a pin buffer)
      dict set tables [list $bit $kind $table index] \
        [lmap load $table_loads {format %.5f [expr {$load + [dict get $pin_cap $bit]}]}]
    }
  }
}
foreach kind {late early} {
  puts [format "%s clock-to-output: largest shift %.4f ps (%s)" $kind [dict get $largest $kind] \
    [expr {[dict exists $largest ${kind}_at] ? [dict get $largest ${kind}_at] : "none"}]]
}
puts "tables: [tcl::mathfunc::min {*}$points] to [tcl::mathfunc::max {*}$points] points per output"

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
    } elseif {$table ne "" && [dict exists $tables [list $pin $kind $table index]] && [regexp {^(\s*index_1\(")} $line -> head]} {
      set line "$head[join [dict get $tables [list $pin $kind $table index]] {, }]\");"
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

# Every port bit. The outputs are timed at the SDC's loads and at a sixth,
# third, two thirds and five sixths of every interval of each driver's table,
# loads fixed in advance and never chosen by the halving above.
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

set check_loads [lmap load [dict values $sdc_loads] {format %.3f $load}]
foreach bit $outputs {
  set driver_index [dict get $axis $bit]
  foreach low [lrange $driver_index 0 end-1] high [lrange $driver_index 1 end] {
    foreach sixths {1 2 4 5} {
      lappend check_loads [format %.3f [expr {$low + $sixths * ($high - $low) / 6.0}]]
    }
  }
}
set check_loads [lsort -real -unique $check_loads]

set bits        [netlist_port_bits $handoff_dir/madoc_pal.v]
set clock_ports [lmap clock [get_clocks *] {get_full_name [get_property $clock sources]}]
set inputs      {}
foreach bit $bits {
  lassign $bit kind name
  if {$kind eq "input" && $name ni $clock_ports} {
    lappend inputs $name
  }
}

set rows {}
foreach clock {core_clk hclk} {
  lappend rows {*}[input_arcs $clock $inputs]
}
foreach load $check_loads {
  set loads [dict create]
  foreach bit $outputs {
    dict set loads $bit $load
  }
  set output_rows [time_outputs $loads]
  lappend rows {*}$output_rows
}

# Output nets against the whole file, at the last load
read_spef $spef
set worst 0.0
set worst_arc none
foreach row [output_arcs $outputs $port_clocks $loads] {
  lassign $row kind bit clock transition - value
  set difference [expr {abs($value - [figure $bit $load $kind cell_$transition])}]
  if {$difference > $worst} {
    set worst $difference
    set worst_arc "$kind $bit $transition"
  }
}
if {$worst > 0.001} {
  error "output net SPEF differs from the whole SPEF by $worst ps ($worst_arc at $load fF)"
}
puts "output net SPEF against the whole SPEF at $load fF: within [format %.4f $worst] ps"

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
puts "block arcs: [llength $rows] rows, outputs at [llength $check_loads] loads ([join $check_loads {, }] fF)"
