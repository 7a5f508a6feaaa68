# ==============================================================================
# synth.tcl
# Yosys synthesis of madoc_pal at the slow corner
# ==============================================================================

yosys -import
package require json
source [file join [file dirname [info script]] settings.tcl]
file mkdir $report_dir

set cell_libs {}
foreach vt $vt_names {
  foreach group $cell_groups {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${slow_corner}_nldm_*.lib]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_${slow_corner}_nldm_*.lib]

set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Cells that the RTL instantiates (macros, clock gates) come in as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set rtl_files {}
set list_file [open $::env(FLOW_FILES)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend rtl_files $line
  }
}
close $list_file

scratchpad -set flatten.separator /
read_slang --threads $thread_count --keep-hierarchy --ignore-assertions --top $design_name {*}$rtl_files

# No ASAP7 flop has a power-on state, so declaration initializers are dropped
setattr -unset init
hierarchy -check -top $design_name

# ------------------------------------------------------------------------------
# Units kept apart
# ------------------------------------------------------------------------------

# Each module instantiated by the top is one unit of the cell count report
setattr -mod -set keep_hierarchy 1 $design_name/c:* %M

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# The coarse steps of synth, with memory sharing told not to widen: unpacked
# arrays of registers come from the reader as memories, and widened, their
# elements were mapped as a few wide words (delta_a_q[0][0..31]), so that
# register names no longer followed the RTL's elements and bits. Mapping the
# memories ahead of synthesis kept the names too, but its netlist placed with
# a setup WNS of -57.6 ps against +9.9 ps for this one (runs R3a and R3).
# The memory steps leave out opt_mem, which drops a word's constant lanes and
# shifts the rest down, so that delta_limit[0][0] held RTL bit 4 and the
# sign-off's register matching failed on 524 registers (run R4). The constant
# flops are removed later, by opt_dff.
synth -top $design_name -flatten -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share -nowiden
opt_mem_widen
opt_clean
memory_collect
opt_clean
synth -top $design_name -run fine: -noabc -extra-map $carry_map
chformal -remove
opt -purge

# Registers are named after the signal they drive, so constraints can find them
yosys rename -wire -suffix _reg

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraint_file $flow_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $abc_driver"
puts $constraint "set_load $abc_load_ff"
close $constraint

abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ------------------------------------------------------------------------------
# Flat netlist and cells by unit
# ------------------------------------------------------------------------------

# Flattening keeps each cell's unit in its hdlname or scopename, and the count
# comes after the cleanup that only the flat netlist allows
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod $design_name/c:* %M A:liberty_cell %d]] "\n"] {
  lappend units {*}[split [string trim [tee -q -s result.string select -list "$design_name/t:$module"]] "\n"]
}
set units [lsort $units]
setattr -mod -unset keep_hierarchy
flatten -scopename
opt_clean -purge
check -assert -mapped
tee -q -o $report_dir/1_synth_stat.rpt stat {*}$liberty_args

# Areas come from the Liberty cells' own attribute, so each unit costs one
# selection and no Liberty parse
proc selection_stat {args} {
  set text [tee -q -s result.string stat -json {*}$args]
  return [json::json2dict [string range $text [string first "\{" $text] end]]
}

set report [open $report_dir/1_synth_units.rpt w]
puts $report [format "%-20s %8s %7s %7s %10s" unit cells flops macros cell_um2]
set unit_cells 0
foreach unit $units {
  set name   [lindex [split $unit /] end]
  set cells  0
  set flops  0
  set macros 0
  set area   0.0
  set stat [selection_stat "a:hdlname=$name *" "a:scopename=$name" %u "a:scopename=$name *" %u]
  dict for {module data} [dict get $stat modules] {
    dict for {type count} [dict get $data num_cells_by_type] {
      if {[string match "fakeram*" $type]} {
        incr macros $count
        continue
      }
      if {[string match "$*" $type]} {
        continue
      }
      incr cells $count
      set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
      if {[regexp {^S?DFF} $type]} {
        incr flops $count
      }
    }
  }
  puts $report [format "%-20s %8d %7d %7d %10.1f" $name $cells $flops $macros $area]
  incr unit_cells $cells
}
set all_cells 0
dict for {module data} [dict get [selection_stat t:* t:fakeram* %d t:\$* %d] modules] {
  incr all_cells [dict get $data num_cells]
}
puts $report [format "%-20s %8d" "outside units" [expr {$all_cells - $unit_cells}]]
puts $report [format "%-20s %8d" "total" $all_cells]
close $report

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
