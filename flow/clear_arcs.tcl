# ==============================================================================
# clear_arcs.tcl
# Reset clear arcs into the register handshake
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $route_thread_count

set stage  $::env(CLEAR_STAGE)
set corner $::env(CLEAR_CORNER)

suppress_message STA 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/$stage.odb

set ::clock_tree_built 1
read_flow_constraints

if {[info exists ::env(CLEAR_SPEF)]} {
  read_spef $::env(CLEAR_SPEF)
  set parasitics "extracted ($::env(CLEAR_SPEF))"
} else {
  set_wire_parasitics
  set_wire_rc -clock -layer $tree_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The sign-off timer leaves preset and clear arcs out, so the reset's way
# through a synchronizer's clear pin to the armed flag is read here
set sta_preset_clear_arcs_enabled 1

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# Each path runs from a reset pin through one synchronizer's clear arc to the
# output of a flag that either reset clears at once
set paths {
  {hresetn    u_ahb/u_hreset_sync/stage1_q_reg/QN u_ahb/armed_q_reg/QN}
  {hresetn    u_ahb/u_hreset_sync/stage1_q_reg/QN u_ahb/hold_taken_q_reg/QN}
  {core_rst_n u_core_reset/stage1_q_reg/QN        u_ahb/armed_q_reg/QN}
  {core_rst_n u_core_reset/stage1_q_reg/QN        u_ahb/hold_taken_q_reg/QN}
  {core_rst_n u_core_reset/stage1_q_reg/QN        u_hclk_core_reset/stage1_q_reg/QN}
}

# The handshake was shown safe with 1.511 ns from hresetn to the armed flag
# (the 1.111 ns bound and 0.4 ns of clear arcs) and repeats a write at 2.3 ns
set limit 1511.0
if {[info exists ::env(CLEAR_LIMIT_PS)]} {
  set limit $::env(CLEAR_LIMIT_PS)
}

set report $::env(CLEAR_REPORT)
set details $report.paths
file delete -force $details

# Arrival at the flag's output less the arrival at the port, read from each
# path's full report
set rows {}
set missing 0
set missed 0
foreach path $paths {
  lassign $path port sync_pin flag_pin
  set scratch $report.scratch
  report_checks -from [get_ports $port] -through [get_pins $sync_pin] -through [get_pins $flag_pin] \
    -path_delay max -unconstrained -format full -digits 1 > $scratch
  set source [open $scratch]
  set text [read $source]
  close $source
  file delete $scratch

  set start_arrival ""
  set flag_arrival ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> increment arrival pin_name]} {
      if {$pin_name == $port && $start_arrival == ""} {
        set start_arrival $arrival
      }
      if {$pin_name == $flag_pin} {
        set flag_arrival $arrival
      }
    }
  }
  if {$start_arrival == "" || $flag_arrival == ""} {
    lappend rows [format "%-12s %-36s %-36s %10s" $port $sync_pin $flag_pin "no path"]
    incr missing
  } else {
    set delay [expr {$flag_arrival - $start_arrival}]
    set verdict ""
    if {$port == "hresetn"} {
      if {$delay <= $limit} {
        set verdict pass
      } else {
        set verdict miss
        incr missed
      }
    }
    lappend rows [format "%-12s %-36s %-36s %10.1f %s" $port $sync_pin $flag_pin $delay $verdict]
  }

  set out [open $details a]
  puts $out "path $port -> $flag_pin"
  puts $out $text
  close $out
}

set out [open $report w]
puts $out "clear arcs of $stage at $corner, $parasitics"
puts $out "limit from hresetn: $limit ps"
puts $out [format "%-12s %-36s %-36s %10s %s" port synchronizer flag "delay (ps)" verdict]
foreach row $rows {
  puts $out $row
}
close $out
puts [join $rows \n]

if {$missing > 0} {
  puts "clear arcs: $missing paths not found"
  exit 1
}
if {$missed > 0} {
  puts "miss clear_arcs_hresetn: $missed paths over $limit ps"
  puts "clear limits missed: clear_arcs_hresetn"
  exit 3
}
