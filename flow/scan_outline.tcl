# ==============================================================================
# scan_outline.tcl
# Outline that the starting utilization and aspect give from the scan netlist
# ==============================================================================

# The floorplan is sized from the synthesized netlist, before the flops are
# swapped for scan flops. This report sizes the core and die again, the same
# way, from the netlist after the swap, and gives the utilization that the
# scan netlist has in the core that was built.

source [file join [file dirname [info script]] common.tcl]

read_stage 4_scan

set block [ord::get_db_block]
set units [$block getDefUnits]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Taps are placed with the grid, after the floorplan is sized
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_width  [expr {$core_aspect * $core_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set built       [$block getCoreArea]
set built_area  [expr {double([$built dx]) * [$built dy] / $units / $units}]

set report [open $report_dir/4_scan.outline.rpt w]
puts $report [format "%-34s %10d" "scan netlist cells" $cells]
puts $report [format "%-34s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-34s %10.1f um2" "macros" $macro_area]
puts $report [format "%-34s %10.2f %%" "utilization target" [expr {100 * $core_utilization}]]
puts $report [format "%-34s %10.2f" "aspect target" $core_aspect]
puts $report [format "%-34s %10.2f x %.2f um, %.0f um2" "core from the scan netlist" $core_width $core_height $core_area]
puts $report [format "%-34s %10.2f x %.2f um, %.0f um2" "die from the scan netlist" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "%-34s %10.2f %%" "scan netlist in the built core" [expr {100 * ($cell_area + $macro_area) / $built_area}]]
close $report
puts [read [open $report_dir/4_scan.outline.rpt]]
