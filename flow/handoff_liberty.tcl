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
set model_sdc $handoff_dir/checks/madoc_pal_func_$corner.model.sdc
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
set kinds_of  {}
foreach kind {late early} {
  foreach table $tables_of {
    lappend kinds_of [list $kind $table]
  }
}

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
foreach load $driver_loads {
  set loads [dict create]
  foreach bit $outputs {
    dict set loads $bit $load
  }
  time_outputs $loads
}

# ------------------------------------------------------------------------------
# Output stages alone
# ------------------------------------------------------------------------------

# Every output is driven by a buffer with one input. The arrival and slew at
# that input do not depend on the load on the port, so an arc at any load is
# the arc at the first driver load plus the change in the buffer and its net.
# Those are timed in an OpenSTA session of their own, which holds only the
# buffers and the output nets (about 0.06 s a load against 8 s for the
# block). Coupling capacitors become grounded ones on the net's own node, as
# read_spef makes them without -keep_capacitive_coupling.
set stage_netlist $handoff_dir/checks/madoc_pal_${corner}_stages.v
set stage_spef    $handoff_dir/checks/madoc_pal_${corner}_stages.spef
set stage_script  $handoff_dir/checks/madoc_pal_${corner}_stages.tcl

set source [open $output_spef]
set header {}
set names  [dict create]
set nets   {}
set net    {}
set section header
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
  if {$line ne ""} {
    lappend net $line
  }
  if {$line eq "*END"} {
    lappend nets $net
    set net {}
  }
}
close $source

set stages     {}
set stage_map  {}
set stage_text {}
foreach net $nets {
  regexp {^\*D_NET \*([0-9]+) } [lindex $net 0] -> net_id
  set port {}
  set driver_id {}
  foreach line $net {
    regexp {^\*P (\S+) O} $line -> port
    regexp {^\*I \*([0-9]+):(\S+) O \*D (\S+)} $line -> driver_id driver_pin master
  }
  if {$port ni $outputs || $driver_id eq ""} {
    error "$output_spef: net *$net_id has no output port and driver"
  }
  set cell   [get_cells [dict get $names $driver_id]]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  if {[llength $inputs] != 1} {
    error "$port: driver [get_full_name $cell] has [llength $inputs] inputs"
  }
  set stage stage_[llength $stages]
  lappend stages [list $port $stage $master [get_property $inputs lib_pin_name] $driver_pin $inputs]
  lappend stage_map "*$net_id $port" "*$driver_id $stage"
  set capacitors 0
  foreach line $net {
    if {$line eq "*CAP"} {
      set capacitors 1
    } elseif {$line eq "*RES"} {
      set capacitors 0
    }
    if {$capacitors && [regexp {^([0-9]+) (\S+) (\S+) (\S+)$} $line -> id first second value]} {
      if {[string match "\\*$net_id:*" $first] || $first eq $port || $first eq "*$driver_id:$driver_pin"} {
        set line "$id $first $value"
      } else {
        set line "$id $second $value"
      }
    }
    lappend stage_text $line
  }
  lappend stage_text {}
}
if {[llength $stages] != [llength $outputs]} {
  error "$output_spef: [llength $stages] output stages for [llength $outputs] outputs"
}

set target [open $stage_spef w]
puts $target [join $header \n]
puts $target "*NAME_MAP"
puts $target [join $stage_map \n]
puts $target ""
puts $target [join $stage_text \n]
close $target

set ports [lmap port [netlist_ports $handoff_dir/madoc_pal.v] {
  expr {[lindex $port 0] eq "output" ? $port : [continue]}
}]
set target [open $stage_netlist w]
set names [concat [lmap stage $stages {string cat [lindex $stage 1] _in}] [lmap port $ports {lindex $port 2}]]
puts $target "module madoc_pal_stages ([join $names {, }]);"
foreach stage $stages {
  puts $target "  input [lindex $stage 1]_in;"
}
foreach port $ports {
  puts $target "  output [lindex $port 1] [lindex $port 2];"
}
foreach stage $stages {
  lassign $stage port name master input output
  puts $target "  $master $name (.$input\(${name}_in), .$output\($port));"
}
puts $target "endmodule"
close $target

# Each buffer input gets the block's slews, the port its clock
set target [open $stage_script w]
puts $target "suppress_msg 1212"
foreach lib [concat [corner_libs $corner] $macro_libs] {
  puts $target [list read_liberty $lib]
}
puts $target [list source [file normalize [file join [file dirname [info script]] handoff_timing.tcl]]]
puts $target [list read_verilog $stage_netlist]
puts $target "link_design madoc_pal_stages"
foreach clock [get_clocks *] {
  puts $target [list create_clock -name [get_name $clock] -period [get_property $clock period]]
}
puts $target [list set port_clocks $port_clocks]
foreach stage $stages {
  lassign $stage port name master input output pin
  puts $target "set_input_delay 0 -clock [dict get $port_clocks $port] \[get_ports ${name}_in\]"
  foreach side {max min} {
    foreach transition {rise fall} {
      puts $target "set_input_transition -$side -$transition [get_property $pin slew_${side}_$transition] \[get_ports ${name}_in\]"
    }
  }
}
puts $target [list set stage_spef $stage_spef]
puts $target {
proc stage_figures {loads} {
  global port_clocks
  foreach bit [dict keys $loads] {
    set_load -pin_load [dict get $loads $bit] [get_ports $bit]
  }
  read_spef $::stage_spef
  foreach row [output_arcs [dict keys $loads] $port_clocks $loads] {
    lassign $row kind bit clock transition - value
    puts "stage_row $bit $kind cell_$transition $value"
  }
  foreach bit [dict keys $loads] {
    foreach transition {rise fall} {
      puts "stage_row $bit late ${transition}_transition [get_property [get_ports $bit] slew_max_$transition]"
      puts "stage_row $bit early ${transition}_transition [get_property [get_ports $bit] slew_min_$transition]"
    }
  }
  puts "stage_done"
  flush stdout
}
puts "stage_done"
flush stdout
}
close $target

set sta_program [expr {[info exists ::env(HANDOFF_STA)] ? $::env(HANDOFF_STA) : "sta"}]
set stage_session [open |[list $sta_program -no_init -no_splash -threads 1 $stage_script 2>@1] r+]
fconfigure $stage_session -buffering line

proc stage_answer {} {
  global stage_session
  set rows {}
  while {1} {
    if {[gets $stage_session line] < 0} {
      error "output stage session ended: [join [lrange $rows end-5 end] \n]"
    }
    if {[regexp {stage_done} $line]} {
      return $rows
    }
    if {[regexp {stage_row (\S+) (\S+) (\S+) (\S+)} $line -> bit kind table value]} {
      lappend rows [list $bit $kind $table $value]
    } elseif {[regexp {Error|error} $line]} {
      error "output stage session: $line"
    }
  }
}
stage_answer

# Times the output stages at the loads of a dictionary and returns their
# figures as {bit kind table stage-figure}
proc time_stages {loads} {
  global stage_session
  puts $stage_session [list stage_figures $loads]
  return [stage_answer]
}

# The arrival at each buffer's input, as the block less its stage at the
# first driver load, and the stage against the block at every other one
set offset  [dict create]
set first   [lindex $driver_loads 0]
set loads   [dict create]
foreach bit $outputs {
  dict set loads $bit $first
}
foreach row [time_stages $loads] {
  lassign $row bit kind table value
  dict set offset $bit [list $kind $table] [expr {[figure $bit $first $kind $table] - $value}]
}

proc staged_figures {loads} {
  global offset
  set figures {}
  foreach row [time_stages $loads] {
    lassign $row bit kind table value
    lappend figures [list $bit $kind $table [expr {$value + [dict get $offset $bit [list $kind $table]]}]]
  }
  return $figures
}

proc stage_agreement {checked} {
  global timed
  set worst 0.0
  set worst_at none
  dict for {load bits} $checked {
    set loads [dict create]
    foreach bit $bits {
      dict set loads $bit $load
    }
    foreach row [staged_figures $loads] {
      lassign $row bit kind table value
      set difference [expr {abs($value - [figure $bit $load $kind $table])}]
      if {$difference > $worst} {
        set worst $difference
        set worst_at "$kind $bit $table at $load fF"
      }
    }
  }
  return [list $worst $worst_at]
}

set checked [dict create]
foreach load [lrange $driver_loads 1 end] {
  dict set checked $load $outputs
}
lassign [stage_agreement $checked] worst worst_at
puts [format "output stages against the block at %d driver loads: within %.4f ps (%s)" \
  [dict size $checked] $worst $worst_at]
if {$worst > 0.01} {
  error "output stages differ from the block by $worst ps ($worst_at)"
}

# ------------------------------------------------------------------------------
# Index of each output
# ------------------------------------------------------------------------------

# The block's delay against load is smooth between steps, where the delay
# calculator's root search (DMP, stopped at 1% of the crossing time) takes
# one more or one fewer iteration. The steps are up to 0.4 ps on most nets
# and up to 5.3 ps on the long scan_out nets, whose buffers see 2.3 kohm of
# wire. Near some steps the figure flips between two values every 0.001 fF
# or so over a few hundredths of a fF.
#
# Each interval is therefore timed at its midpoint and at least every
# 0.1 fF, and no fewer than five loads, and halved until all of them lie
# within 0.05 ps of the straight line between its ends, or it is narrower
# than 0.001 fF. The dense loads find the narrow dips between two steps
# (0.04 ps over 0.75 fF on res_tdata[63] near 15.5 fF at SS), which the
# midpoint alone does not.
set straight  0.05
set narrowest 0.001
set spacing   0.1
set budget    40000
set sampled   [dict create]
set accepted  [dict create]
set pending   [dict create]

proc sample {bit load kind table} {
  global sampled
  return [dict get $sampled $bit $load [list $kind $table]]
}

proc time_samples {loads} {
  global sampled
  foreach row [staged_figures $loads] {
    lassign $row bit kind table value
    dict set sampled $bit [dict get $loads $bit] [list $kind $table] $value
  }
}

# Deviation of one timed load from the line between an interval's ends,
# largest over the clock-to-output tables
proc deviation {bit low high load} {
  set worst 0.0
  set fraction [expr {($load - $low) / ($high - $low)}]
  foreach kind {late early} {
    foreach table {cell_rise cell_fall} {
      set low_value  [sample $bit $low $kind $table]
      set high_value [sample $bit $high $kind $table]
      set line [expr {$low_value + $fraction * ($high_value - $low_value)}]
      set worst [expr {max($worst, abs([sample $bit $load $kind $table] - $line))}]
    }
  }
  return $worst
}

proc load_key {value} {
  return [format %.5f $value]
}

proc probe_loads {low high} {
  global spacing
  set count [expr {max(5, int(ceil(($high - $low) / $spacing)))}]
  set loads [list [load_key [expr {($low + $high) / 2.0}]]]
  for {set k 1} {$k < $count} {incr k} {
    if {2 * $k != $count} {
      lappend loads [load_key [expr {$low + $k * ($high - $low) / $count}]]
    }
  }
  return $loads
}

foreach load $driver_loads {
  set loads [dict create]
  foreach bit $outputs {
    dict set loads $bit [load_key $load]
  }
  time_samples $loads
}
foreach bit $outputs {
  set intervals {}
  foreach low [lrange $driver_loads 0 end-1] high [lrange $driver_loads 1 end] {
    lappend intervals [list [load_key $low] [load_key $high] [probe_loads $low $high]]
  }
  dict set pending $bit $intervals
}

set passes 0
set probes 0
while {$passes < $budget} {
  set loads [dict create]
  dict for {bit intervals} $pending {
    if {[llength $intervals]} {
      lassign [lindex $intervals 0] low high left
      dict set loads $bit [lindex $left 0]
    }
  }
  if {![dict size $loads]} {
    break
  }
  time_samples $loads
  incr passes
  incr probes [dict size $loads]

  dict for {bit load} $loads {
    set intervals [lassign [dict get $pending $bit] interval]
    lassign $interval low high left
    set left [lrange $left 1 end]
    if {[deviation $bit $low $high $load] > $straight && $high - $low >= $narrowest} {
      set middle [load_key [expr {($low + $high) / 2.0}]]
      if {![dict exists $sampled $bit $middle]} {
        time_samples [dict create $bit $middle]
        incr passes
      }
      set intervals [linsert $intervals 0 [list $low $middle [probe_loads $low $middle]] [list $middle $high [probe_loads $middle $high]]]
    } elseif {[llength $left]} {
      set intervals [linsert $intervals 0 [list $low $high $left]]
    } else {
      dict lappend accepted $bit [list $low $high]
    }
    dict set pending $bit $intervals
  }
}
set cut_short 0
dict for {bit intervals} $pending {
  incr cut_short [llength $intervals]
}
if {$cut_short} {
  error "index: $cut_short intervals still open after $budget passes"
}
puts "index: $probes loads timed in $passes passes of the output stages"

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# The table holds the block's own value at the ends of every interval. Its
# line moves by twice the largest deviation of the loads timed inside the
# interval, and 0.1 ps more for a dip narrower than 0.1 fF, up for the
# late model and down for the early one. An interval narrower than 0.001 fF
# holds a step and moves by the step, or by its largest deviation if that is
# more. A run of such intervals moves as a whole by the largest move in it,
# because the figure flips between its two values anywhere in the run. An
# index point takes the larger move of the two intervals beside it. Where
# its neighbour moves less, a point 0.001 fF inside the neighbour carries
# the neighbour's own line.
set floor   0.1
set tables  [dict create]
set largest [dict create late 0.0 early 0.0]
set points  {}
set steps   [dict create late 0 early 0]
foreach bit $outputs {
  set intervals [lsort -real -index 0 [dict get $accepted $bit]]
  set index [list [lindex $intervals 0 0]]
  foreach interval $intervals {
    lappend index [lindex $interval 1]
  }
  set timed_loads [lsort -real [dict keys [dict get $sampled $bit]]]

  # Loads timed inside each interval
  set inside {}
  set next 0
  foreach interval $intervals {
    lassign $interval low high
    while {$next < [llength $timed_loads] && [lindex $timed_loads $next] <= $low} {
      incr next
    }
    set loads {}
    while {$next < [llength $timed_loads] && [lindex $timed_loads $next] < $high} {
      lappend loads [lindex $timed_loads $next]
      incr next
    }
    lappend inside $loads
  }

  foreach kind {late early} {
    set sign [expr {$kind eq "late" ? 1.0 : -1.0}]
    foreach table $tables_of {
      set values [lmap load $index {sample $bit $load $kind $table}]
      set own {}
      set point 0
      foreach interval $intervals loads $inside {
        lassign $interval low high
        set low_value  [lindex $values $point]
        set high_value [lindex $values [expr {$point + 1}]]
        set worst 0.0
        foreach load $loads {
          set line  [expr {$low_value + ($load - $low) / ($high - $low) * ($high_value - $low_value)}]
          set worst [expr {max($worst, abs([sample $bit $load $kind $table] - $line))}]
        }
        if {$high - $low < $narrowest} {
          set move [expr {max($worst, abs($high_value - $low_value))}]
        } else {
          set move [expr {2.0 * $worst}]
        }
        lappend own [expr {$move + $floor}]
        incr point
      }

      # Runs of narrow intervals
      set count [llength $intervals]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $intervals $first] low high
        if {$high - $low >= $narrowest} {
          continue
        }
        set last $first
        while {$last + 1 < $count && [lindex $intervals [expr {$last + 1}] 1] - [lindex $intervals [expr {$last + 1}] 0] < $narrowest} {
          incr last
        }
        set move [tcl::mathfunc::max {*}[lrange $own $first $last]]
        for {set point $first} {$point <= $last} {incr point} {
          lset own $point $move
        }
        if {[string match cell_* $table]} {
          dict incr steps $kind
        }
        set first $last
      }

      foreach move $own interval $intervals {
        if {[string match cell_* $table] && $move > [dict get $largest $kind]} {
          dict set largest $kind $move
          dict set largest ${kind}_at "$bit $table [lindex $interval 0] to [lindex $interval 1] fF"
        }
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
          set step [expr {min(0.001, ($load - $low) / 4.0)}]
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
          set step [expr {min(0.001, ($high - $load) / 4.0)}]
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
  puts [format "%s clock-to-output: largest move %.4f ps (%s), %d runs of narrow intervals" $kind \
    [dict get $largest $kind] [expr {[dict exists $largest ${kind}_at] ? [dict get $largest ${kind}_at] : "none"}] \
    [dict get $steps $kind]]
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

# Output stages against the block at every check load
set checked [dict create]
foreach load $check_loads {
  dict set checked $load $outputs
}
lassign [stage_agreement $checked] worst worst_at
puts [format "output stages against the block at %d check loads: within %.4f ps (%s)" \
  [dict size $checked] $worst $worst_at]
puts $stage_session exit
catch {close $stage_session}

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
