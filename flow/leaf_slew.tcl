# ==============================================================================
# leaf_slew.tcl
# Clock slew at TT on every net that drives register clock pins
# ==============================================================================

# A read-out, not a check: it lists each clock net into register clock pins
# with its driver, its loads, their span and the worst slew at its register
# clock pins at TT, so that the nets that set the clock pin slew can be found
# at any stage. The final stage is read with its extracted parasitics, an
# earlier one with the placement estimate. The sign-off command judges the
# limit itself.

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

set stage $::env(LEAF_STAGE)
set out   $::env(LEAF_REPORT)
set tt_libs [glob -nocomplain $::env(LEAF_TT_LIBS)/*.lib]
if {[llength $tt_libs] != [llength $vt_names] * [llength $cell_groups]} {
  error "found [llength $tt_libs] TT Liberty files in $::env(LEAF_TT_LIBS), expected [expr {[llength $vt_names] * [llength $cell_groups]}]"
}

suppress_message STA 1212
foreach lib [concat $tt_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/$stage.odb

set ::clock_tree_built 1
read_flow_constraints
if {[info exists ::env(LEAF_SPEF)]} {
  read_spef $::env(LEAF_SPEF)
  set parasitics "extracted ($::env(LEAF_SPEF))"
} else {
  set_wire_parasitics
  set_wire_rc -clock -layer $tree_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set nets [dict create]
set pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  dict lappend nets [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  incr pins
}

set rows {}
dict for {name net_pins} $nets {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set worst 0.0
  set worst_pin ""
  foreach pin $net_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend rows [list $worst $name [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
    [llength $xs] [llength $net_pins] $span $worst_pin]
}
set rows [lsort -real -decreasing -index 0 $rows]

set channel [open $out w]
puts $channel "# leaf_slew: $stage, TT, $parasitics"
puts $channel "# $pins register clock pins on [llength $rows] nets"
puts $channel [format "# %-8s %-46s %-26s %6s %6s %9s  %s" "slew ps" net driver loads regs "span um" "worst pin"]
foreach row $rows {
  lassign $row worst name inst master loads regs span pin
  puts $channel [format "%10.1f %-46s %-26s %6d %6d %9.1f  %s" $worst $name $master $loads $regs $span $pin]
}
close $channel
puts "leaf_slew: [llength $rows] nets, worst [format %.1f [lindex $rows 0 0]] ps on [lindex $rows 0 1], report $out"
