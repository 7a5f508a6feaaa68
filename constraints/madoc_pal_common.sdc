# ==============================================================================
# madoc_pal_common.sdc
# Clocks, interfaces and crossings of madoc_pal in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  75 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode and scan enable are static in each mode. At 1 (shift) every clock
# gate is opened through its test enable and both reset synchronizers are
# bypassed to their pins.
set_case_analysis $test_mode_value [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside  [at_mean_arrival hclk]

# Samples, AXI4-Stream slave
set sample_inputs  [get_ports {smp_tdata[*] smp_tvalid smp_tlast}]
set sample_outputs [get_ports smp_tready]
set_input_delay  {*}$core_outside -max 400 $sample_inputs
set_input_delay  {*}$core_outside -min 0   $sample_inputs
set_output_delay {*}$core_outside -max 500 $sample_outputs
set_output_delay {*}$core_outside -min 0   $sample_outputs

# Commands, valid/ready
set command_inputs  [get_ports {cmd_data[*] cmd_valid}]
set command_outputs [get_ports cmd_ready]
set_input_delay  {*}$core_outside -max 450 $command_inputs
set_input_delay  {*}$core_outside -min 0   $command_inputs
set_output_delay {*}$core_outside -max 500 $command_outputs
set_output_delay {*}$core_outside -min 0   $command_outputs

# Results, AXI4-Stream master
set result_inputs  [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_input_delay  {*}$core_outside -max 500 $result_inputs
set_input_delay  {*}$core_outside -min 0   $result_inputs
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs

# AHB-Lite slave
set ahb_budget  1100
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$ahb_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0           $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0           $ahb_outputs

# Scan ports take 30% of their chain's clock period each way. Chains 0 to 6
# run on core_clk and chain 7 on hclk.
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ahb_scan_ports  [get_ports {scan_in[7]}]
set ahb_scan_outs   [get_ports {scan_out[7]}]
set core_scan_delay [expr {0.3 * $core_clk_period}]
set ahb_scan_delay  [expr {0.3 * $hclk_period}]
set_input_delay  {*}$core_outside -max $core_scan_delay $core_scan_ports
set_input_delay  {*}$core_outside -min 0                $core_scan_ports
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outs
set_output_delay {*}$core_outside -min 0                $core_scan_outs
set_input_delay  {*}$ahb_outside  -max $ahb_scan_delay  $ahb_scan_ports
set_input_delay  {*}$ahb_outside  -min 0                $ahb_scan_ports
set_output_delay {*}$ahb_outside  -max $ahb_scan_delay  $ahb_scan_outs
set_output_delay {*}$ahb_outside  -min 0                $ahb_scan_outs

# ------------------------------------------------------------------------------
# Asynchronous reset and crossings
# ------------------------------------------------------------------------------

set crossing_bound [expr {min($core_clk_period, $hclk_period)}]
set core_reset_port [get_ports core_rst_n]
set ahb_reset_port  [get_ports hresetn]

# A zero input delay on core_clk keeps core_rst_n visible to check_setup; its
# real bound is the maximum delay below
set_input_delay {*}$core_outside 0 $core_reset_port

# core_rst_n asserts at any time and reaches only the clear pins of the core
# domain's reset synchronizer (in shift also the logic behind its bypass), so
# its delay from the pin is bounded to the shorter period.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset_port
# The synchronizers retime the release of core_rst_n, so it has no hold check
set_false_path -hold -from $core_reset_port

# The hclk domain's copy of the core reset is cleared by the core domain's
# synchronizer output, so that one synchronizer decides whether a short pulse
# is a reset. That path asserts asynchronously and is retimed on release, so
# it is bounded alike.
set hclk_reset_clears {}
foreach pin [all_registers -clock [get_clocks hclk] -async_pins] {
  if {[string match "u_hclk_core_reset/*" [get_full_name $pin]]} {
    lappend hclk_reset_clears $pin
  }
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $hclk_reset_clears
# Its release is retimed by the hclk synchronizer, so it has no hold check
set_false_path -hold -from [get_clocks core_clk] -to $hclk_reset_clears

# hresetn is timed as an AHB input in its own domain, and its copy into the
# core domain clears the core's reset synchronizer and, through it, the armed
# flag of the register handshake. The front end clears its request toggle on
# the first hclk edge that sees the reset, and the core end could take that
# change as a request two core_clk edges later, so the flag must fall first.
# Inside the block the path is bounded to the shorter period, as for
# core_rst_n, on top of the AHB budget outside.
set_max_delay [expr {$ahb_budget + $crossing_bound}] -ignore_clock_latency -from $ahb_reset_port -to [get_clocks core_clk]
# The core's reset synchronizer retimes the release of hresetn, so it has no hold check
set_false_path -hold -from $ahb_reset_port -to [get_clocks core_clk]

# Crossing endpoints are found from the small AHB domain: core registers in the
# fanout of its registers, and its registers with core registers in their fanin
proc madoc_registers_among {objects registers} {
  set names [dict create]
  foreach register $registers {
    dict set names [get_full_name $register] 1
  }
  set found {}
  foreach object $objects {
    if {[dict exists $names [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

set ahb_register_outputs [all_registers -clock [get_clocks hclk] -output_pins]
set core_data_pins       [all_registers -clock [get_clocks core_clk] -data_pins]
set core_registers       [all_registers -clock [get_clocks core_clk] -cells]
set into_core [madoc_registers_among [get_fanout -from $ahb_register_outputs -endpoints_only -flat] $core_data_pins]
set into_ahb  {}
foreach pin [all_registers -clock [get_clocks hclk] -data_pins] {
  set sources [get_cells -of_objects [get_fanin -to $pin -startpoints_only -flat]]
  if {[llength [madoc_registers_among $sources $core_registers]]} {
    lappend into_ahb $pin
  }
}

# Synchronizer first stages by name, the held transfer as the rest
proc madoc_first_stages {pins keep} {
  set found {}
  foreach pin $pins {
    if {[string match "*/stage0_q*" [get_full_name $pin]] == $keep} {
      lappend found $pin
    }
  }
  return $found
}

set sync_into_core [madoc_first_stages $into_core 1]
set held_into_core [madoc_first_stages $into_core 0]
set sync_into_ahb  [madoc_first_stages $into_ahb 1]
set held_into_ahb  [madoc_first_stages $into_ahb 0]

# The first stage of each synchronizer samples a signal launched in the other
# domain and held for at least two of its own edges, so only the spread
# between bits matters. It is bounded to the shorter period without clock
# latency.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $sync_into_core
# A synchronizer's first stage has no phase relation to its source, so it has no hold check
set_false_path -hold -from [get_clocks hclk] -to $sync_into_core
# The acknowledge passes a synchronizer into the AHB domain in the same way, so
# its first stage is bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $sync_into_ahb
# Nor has that first stage a hold check, having no phase relation to its source
set_false_path -hold -from [get_clocks core_clk] -to $sync_into_ahb

# The held transfer of a register access (word, write flag and data into the
# core, read data and error back) is taken only after the request or
# acknowledge toggle has passed a synchronizer, while its source register
# stands still. It is bounded to the shorter period without clock latency.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $held_into_core
# The held transfer into the core is stable when taken, so it has no hold check
set_false_path -hold -from [get_clocks hclk] -to $held_into_core
# The read data and error are held by the core until the acknowledge has
# passed its synchronizer, so they are bounded alike on their way back
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $held_into_ahb
# The held reply is stable when the AHB side takes it, so it has no hold check
set_false_path -hold -from [get_clocks core_clk] -to $held_into_ahb
