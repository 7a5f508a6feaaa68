# ==============================================================================
# floorplan.tcl
# Outline, macros, pins and taps of madoc_pal
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $flow_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ------------------------------------------------------------------------------
# Outline from the netlist
# ------------------------------------------------------------------------------

# The core is sized for the netlist that is placed, so each flop counts at
# the size of the scan twin that replaces it
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}${suffix}]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site        [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width  [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc find_macro {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_to_site {x} {
  global site_width core_left
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc keep_out {inst} {
  global macro_halo
  set halo [to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set source_master  [lindex $macro_masters 0]
set map_master     [lindex $macro_masters 1]
set source_width   [microns [[[ord::get_db] findMaster $source_master] getWidth]]
set source_height  [microns [[[ord::get_db] findMaster $source_master] getHeight]]
set map_width      [microns [[[ord::get_db] findMaster $map_master] getWidth]]
set map_height     [microns [[[ord::get_db] findMaster $map_master] getHeight]]

# The south row is the loader strip, three plane pairs facing their channels,
# the index strip, then the map stack at the east edge. A short outline takes
# width off both strips in proportion.
set fixed_width [expr {6 * $source_width + $map_width + 3 * $channel_width + 2 * $back_gap}]
set strip_room  [expr {$core_width - $fixed_width}]
if {$strip_room >= $loader_strip + $index_strip} {
  set loader_width $loader_strip
} else {
  set loader_width [expr {$strip_room * $loader_strip / ($loader_strip + $index_strip)}]
}
set index_width [expr {$strip_room - $loader_width}]
if {$loader_width < $strip_minimum || $index_width < $strip_minimum} {
  error "core width $core_width um leaves [format %.1f $strip_room] um for the loader and index strips"
}

set x [snap_to_site [expr {$core_left + $loader_width}]]
set gaps {}
foreach plane {y u v} {
  set bank_a [find_macro $source_master "*src_${plane}_a*"]
  set bank_b [find_macro $source_master "*src_${plane}_b*"]
  if {$plane ne "y"} {
    lappend gaps [list $back $x]
  }
  place_at $bank_a $x $core_bottom MY
  set x [snap_to_site [expr {$x + $source_width + $channel_width}]]
  place_at $bank_b $x $core_bottom R0
  set back [expr {$x + $source_width}]
  set x [snap_to_site [expr {$back + $back_gap}]]
}

set map_x [expr {$core_right - $map_width}]
place_at [find_macro $map_master "*map_y*"] $map_x $core_bottom R0
place_at [find_macro $map_master "*map_c*"] $map_x [expr {$core_bottom + $map_height + $map_gap}] R0
set map_top [expr {$core_bottom + 2 * $map_height + $map_gap}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    keep_out $inst
  }
}

# Backs of neighbouring pairs stand a gap apart with nothing placed between
foreach gap $gaps {
  lassign $gap left right
  odb::dbBlockage_create $block [to_dbu $left] [to_dbu $core_bottom] \
    [to_dbu $right] [to_dbu [expr {$core_bottom + $source_height}]]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc track_position {layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set target [to_dbu $value]
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return [microns $best]
}

proc pin_width {layer_name} {
  return [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
}

proc bus_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly over one stretch of an edge, in the order given
proc place_edge {names edge from to} {
  global pin_layer_west pin_layer_north pin_depth die_width die_height
  set count [llength $names]
  set step  [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set inset [expr {$pin_depth / 2}]
    switch $edge {
      west  { set layer $pin_layer_west;  set location [list $inset [track_position $layer $along]] }
      east  { set layer $pin_layer_west;  set location [list [expr {$die_width - $inset}] [track_position $layer $along]] }
      north { set layer $pin_layer_north; set location [list [track_position $layer $along] [expr {$die_height - $inset}]] }
    }
    if {$edge eq "north"} {
      set size [list [pin_width $layer] $pin_depth]
    } else {
      set size [list $pin_depth [pin_width $layer]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set middle_y  [expr {$die_height / 2}]
set middle_x  [expr {$die_width / 2}]
set clock_gap [expr {$clock_pin_window * $die_width / 2}]

set sample_pins  [concat [bus_names smp_tdata*] smp_tvalid smp_tlast smp_tready]
set command_pins [concat [bus_names cmd_data*] cmd_valid cmd_ready]
set result_pins  [concat [bus_names res_tdata*] res_tvalid res_tlast res_tready]
set test_pins    [concat test_mode scan_en [bus_names scan_in*] [bus_names scan_out*]]
set ahb_pins     [concat hclk hresetn hsel [bus_names haddr*] [bus_names htrans*] hwrite \
                    [bus_names hsize*] hready hreadyout hresp [bus_names hwdata*] [bus_names hrdata*]]

place_edge $sample_pins  west  $core_bottom $middle_y
place_edge $command_pins west  $middle_y $core_top
place_edge $result_pins  east  [expr {$map_top + $macro_halo}] $core_top
place_edge $test_pins    north $core_left [expr {$middle_x - $clock_gap}]
place_edge {core_clk core_rst_n} north [expr {$middle_x - $clock_gap}] [expr {$middle_x + $clock_gap}]
place_edge $ahb_pins     north [expr {$middle_x + $clock_gap}] $core_right

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set placed_area [expr {$core_width * $core_height}]
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_area]
puts $report [format "%-22s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.2f" "aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-22s %10.2f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $placed_area}]]
puts $report [format "%-22s %10.2f um" "loader strip" $loader_width]
puts $report [format "%-22s %10.2f um" "index strip" [expr {$map_x - $back}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_lines [format "%-32s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}
puts $report [join [lsort $macro_lines] "\n"]
close $report
puts [exec cat $report_dir/2_floorplan.rpt]

write_stage 2_floorplan
