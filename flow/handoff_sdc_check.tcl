# ==============================================================================
# handoff_sdc_check.tcl
# Standalone SDC of one mode against the block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)
set sdc         $handoff_dir/madoc_pal_$mode.sdc
set tolerance   0.5
set failures    0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Standalone
# ------------------------------------------------------------------------------

# Plain commands only: no file, variable or procedure from outside
set source [open $sdc]
set text   [read $source]
close $source
set outside [regexp -all -line {^\s*(source|read_sdc|proc|namespace|set |if |foreach )|\$|::} $text]
check [expr {$outside == 0}] "$sdc: $outside lines that source, set or call anything outside the file"

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------

suppress_msg 1212
define_corners {*}$corner_scenes
foreach scene $corner_scenes corner [list $slow_corner $fast_corner] {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $scene $lib
  }
}
read_verilog $handoff_dir/madoc_pal.v
link_design madoc_pal
foreach scene $corner_scenes corner [list $slow_corner $fast_corner] {
  read_spef -corner $scene $handoff_dir/madoc_pal_$corner.spef
}
if {[catch {read_sdc $sdc} message]} {
  check 0 "$sdc not read: $message"
} else {
  check 1 "$sdc read with the netlist and parasitics"
}

# ------------------------------------------------------------------------------
# Slack against the block
# ------------------------------------------------------------------------------

set block [dict create]
set source [open $handoff_dir/checks/sdc_$mode.block.tsv]
while {[gets $source line] >= 0} {
  lassign [split $line \t] block_mode scene setup hold
  dict set block $scene [list $setup $hold]
}
close $source

foreach scene $corner_scenes {
  if {![dict exists $block $scene]} {
    check 0 "$mode $scene: no block figure"
    continue
  }
  lassign [dict get $block $scene] block_setup block_hold
  set setup [worst_slack_at $scene max]
  set hold  [worst_slack_at $scene min]
  check [expr {abs($setup - $block_setup) <= $tolerance}] \
    [format "%-5s %-2s setup WNS %8.2f ps, block %8.2f ps" $mode $scene $setup $block_setup]
  check [expr {abs($hold - $block_hold) <= $tolerance}] \
    [format "%-5s %-2s hold WNS  %8.2f ps, block %8.2f ps" $mode $scene $hold $block_hold]
}
puts "note  tolerance $tolerance ps"

if {$failures} {
  puts "sdc $mode: $failures failed"
  exit 1
}
