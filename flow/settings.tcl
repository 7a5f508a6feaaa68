# ==============================================================================
# settings.tcl
# Flow settings of madoc_pal by stage
# ==============================================================================

set design_name   madoc_pal
set thread_count  4
set flow_dir      $::env(FLOW_DIR)
set report_dir    $flow_dir/reports
set platform_dir  $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT
set vt_tags        {L R SL}
set vt_names       {LVT RVT SLVT}
set slow_corner    SS
set cell_groups    {AO INVBUF OA SEQ SIMPLE}
set macro_masters  {fakeram_256x128 fakeram_256x64}
set lib_dir        $flow_dir/lib

set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs     {}
set macro_libs     {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# DFFHQx4 has no scan twin, and the kit's flow bars the small xp cells to ease
# congestion
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set clock_period_ps  1111
set synth_dont_use   [concat $dont_use_cells {SDF* ICG*}]
set flop_vt          LVT
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set pass_buffer      {BUFx2_ASAP7_75t_L A Y}
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.898
set abc_script       $::env(FLOW_HOME)/scripts/abc_speed.script
set carry_map        $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization  0.54
set core_aspect       1.5
set core_margin       2.16
set site_name         asap7sc7p5t
set macro_halo        1.0
set channel_width     15.0
set back_gap          2.0
set loader_strip      15.0
set index_strip       40.0
set strip_minimum     5.0
set map_gap           2.0
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25
set pin_layer_west    M4
set pin_layer_north   M5
set pin_depth         0.5
set clock_pin_window  0.1

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_pin_layer  M9
set rail_width        0.018
set rail_pitch        0.54
#                     layer  width  spacing  pitch  offset
set core_straps {
                      {M5    0.12   0.072    10.8   0.300}
                      {M6    0.288  0.096    10.8   0.513}
                      {M7    0.544  0.160    21.6   1.000}
                      {M8    1.6    0.400    21.6   2.000}
                      {M9    1.6    0.400    21.6   2.000}
}
set macro_strap       {M5    0.12   0.072    2.16   0.600}
set cut_pitch_m6_m7   0.078
set cut_pitch_m8_m9   0.114

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains by clock domain. No chain ends on a synchronizer's first stage.
#                 clock     chains
set chain_plan {
                  core_clk  {0 1 2 3 4 5 6}
                  hclk      {7}
}
set first_stage     {*stage0_q*}

# ------------------------------------------------------------------------------
# Placement and routing layers
# ------------------------------------------------------------------------------

set min_signal_layer  M2
set max_signal_layer  M7
set min_clock_layer   M4
set layer_adjustment  0.25
set place_density     0.62

# The platform gives M8 and M9 no resistance, which stops grid analysis, so
# they take the extraction rules' values
set wire_rc_layers    {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------------------
# Corners after placement
# ------------------------------------------------------------------------------

# Setup is repaired at SS, hold at SS and FF. The macros have a typical view
# only, which both corners read.
set route_thread_count  8
set fast_corner         FF
set corner_scenes       {ss ff}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform's clock wire of 51 ohm/um stands for M4. The tree is routed on
# M5 to M7, and its double-spaced wire has less capacitance than any layer's
# default. On the routed tree of run R4, M7's figures put SRAM and register
# arrivals 20 ps late of extraction at SS alike, against 60 ps with M5's.
set tree_wire_layer     M7
set tree_layers         M5-M7
set tree_root_buffer    BUFx24_ASAP7_75t_SL
set tree_buffers        {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_ndr_name       clock_double_space
set tree_ndr_spacing    {M5 0.048 M6 0.064 M7 0.064}
set setup_margin        5
set hold_margin         10

# Global-route repair reads estimates. R6's extraction put 88 to 106 pins
# over the 320 ps slew limit (worst 380 ps at FF on the palette unit's pointer
# fanout) where repair_design had seen two on the estimate, so global-route
# repair aims that much under the limit.
#                       percent
set route_slew_margin   20

# Hold repair may use the kit's delay cells, which the xp rule above bars.
# About 12,000 of 14,300 hold buffers guarded scan shift paths (run C2).
set hold_delay_cells    {HB*xp67_ASAP7_75t_*}
set tree_cluster_size           30
set tree_cluster_diameter       50

# The tree builder takes the clock gates below the block gate for macro sinks
# and groups them four to a leaf buffer (CTS-0029), seven buffers deep. Groups
# of up to ten within 45 um (run R6) put the registers' mean 10 ps earlier,
# but the longer leaf nets came out later on extraction than on M7's figures:
# the latest sink at SS rose from 362.7 to 381.5 ps and skew from 71.1 to
# 98.2 ps. The builder's own grouping stands.

# Clock gates are cloned into groups that one gate drives without a buffer.
# Groups of up to 32 registers on ICGx4 gave 162 register clock pins 80.5 ps
# of slew at TT (run R1), against 60 ps; groups of at most 24 on ICGx5 leave
# room.
set gate_group_sinks            24
set gate_group_span             36

# A gate is sized by its load: its register count plus the span of its group
# (width plus height of the registers' box, um) over gate_span_per_sink. Sized
# by count alone, a gate of six registers on ICGx1 across 35.5 um drove them
# at 72.3 ps at TT (run R9). On R9's extracted wires at TT, the slew that each
# size gives grows by 3.5, 2.7, 2.0 and 1.1 ps per register and by 1.10,
# 0.68, 0.62 and 0.48 ps per um of span (ICGx1, x2, x3, x5; least squares
# over 1,580 gates), so 3 um of span weighs about one register. Each size
# takes up to about 45 ps on that fit, which was off by at most 12.8 ps.
set gate_span_per_sink          3
#                               load   master
set gate_sizes {
                                11     ICGx1_ASAP7_75t_SL
                                18     ICGx2_ASAP7_75t_SL
                                26     ICGx3_ASAP7_75t_SL
                                1000   ICGx5_ASAP7_75t_SL
}

# A gate that feeds gates (the block clock gate) drives the root buffer of
# the tree below it
set trunk_gate_master           ICGx5_ASAP7_75t_SL

# A leaf buffer whose latest register lands more than the window after the
# median (ps, late arrival at SS) gets a branch of its own from an earlier
# tap: a buffer beside the tap and repeaters at most a step apart (um) along
# the line to the leaf. The tap is chosen by a predicted arrival of the stage
# delay for each branch buffer (fit to 15 trial branches on run R10's tree,
# 4.4 ps early on average), and a leaf still late is branched again with the
# error of the last prediction. Each branch loads its tap, so a tap takes
# only a few (run R11a: a level-3 buffer that went from 4 to 12 loads took
# its delay from 40.7 to 47.0 ps for a whole eighth of the tree).
set late_leaf_window            20
set late_leaf_lead              0
set late_leaf_rounds            3
set late_branch_buffer          BUFx16f_ASAP7_75t_SL
set late_branch_step            60
set late_branch_reach           150
set late_branch_stage_delay     22
set late_branches_per_tap       2

# Registers ahead of the block clock gate, and leaves that land early, get up
# to this many delay buffers ahead of their leaf driver, one a round, to land
# within the window of the median. They are SLVT like the tree, so that they
# track it across corners (LVT ones put free flops 44 ps late at FF, run R4).
set free_delay_buffer           BUFx2_ASAP7_75t_SL
set free_delay_stages           24

# A free leaf wider than this (um, width plus height of its registers' box)
# gets one driver a part
set free_leaf_span              40

# A leaf buffer below a trunk gate whose registers span more than this (um,
# width plus height) gets one driver a part
set register_leaf_span          60

# Leaf drivers outside the window around the median arrival move to a tap
# that brings them at least the gain closer
set balance_rounds              3
set balance_window              20
set balance_gain                8
set balance_reach               60

# SRAM clock pins take 25 fF, which the gate's smallest size drives at 385 ps
# of slew
set sram_clock                  core_clk
set sram_gate_master            ICGx5_ASAP7_75t_L
set sram_clock_lead             20
set sram_tap_reach              150
set sram_tap_trials             3

# After the tree, each SRAM gate is fed from the root through a branch of its
# own, lengthened while its SRAM lands more than the tolerance early
set sram_branch_buffer          BUFx12f_ASAP7_75t_SL
set sram_delay_buffer           BUFx4_ASAP7_75t_SL
set sram_branch_stages          4
set sram_branch_tolerance       10

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------

# At placement, with 0.25 on every layer, the congestion map read 36 % use on
# M2, 27 % on M3, 20 % on M4 and 12 % or less above, with hot spots on M2
# over the dense logic. M2 and M3 keep that setting, since with 0.45 and 0.30
# there the router was slower and still removing overflow after ten extra
# iterations. The upper layers give more room to the long nets and the tree.
#                         layer  adjustment
set route_adjustments {
                          M2     0.25
                          M3     0.25
                          M4     0.20
                          M5     0.15
                          M6     0.15
                          M7     0.15
}
set rcx_rules             $platform_dir/rcx_patterns.rules
set detail_route_thread_count  10

# Decap cells placed after routing can break spacing to its wires, so rows
# are filled before detailed routing. LVT comes first, as in the cell
# libraries, and the one-site filler stays in although the flow bars xp
# cells, or single-site gaps stay open.
set fill_masters {}
foreach tag $vt_tags {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${base}_ASAP7_75t_$tag
  }
}

# ------------------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------------------

# Repairs from the extracted parasitics aim this far past zero, since nets
# that they touch are timed on placement estimates until the stage's own
# extraction. Hold repair may spend a fifth of the setup slack it finds.
#                             ps
set eco_setup_margin          3
set eco_hold_margin           8
set eco_hold_buffer_share     0.2
set eco_route_attempts        3
# The kit's Vt flavors of a cell differ only in their implant layers, so a Vt
# swap keeps the cell's wires
set vt_flavor_suffix          {_ASAP7_75t_(SL|L|R)$}
# Each flavor and the next slower one (the kit's SS INVx11 rises in 6.7 ps as
# SLVT, 8.0 ps as LVT and 9.9 ps as RVT at its smallest load and slew), and
# the setup slack (ps) that a cell keeps when hold takes a slower flavor of
# it, and the hold slack (ps) that a register needs at its own inputs to
# take one
set vt_slower                 {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set eco_swap_setup_reserve    25
set eco_swap_hold_reserve     10
set eco_swap_limit            2000
# Wires that make way for the changed cells (um, layers)
set eco_neighbor_halo         0.3
set eco_wire_halo             0.05
set eco_wire_layers           {M1 M2}
# Violations that the ECO's router leaves are routed again with the wires of
# every net within this distance (um) of them, in this many router runs at
# most (rounds and restarts after DRT-1231 together)
set route_repair_halo         0.5
set route_repair_runs         5
