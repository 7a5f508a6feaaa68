# ==============================================================================
# netlist.tcl
# Flat word-level netlist of madoc_pal for the reset-use check
# ==============================================================================

yosys -import

set output_dir $::env(RESET_USE_BUILD)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# The clock gate cell and the SRAM macros stay black boxes
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/fakeram_256x64.lib

# Arrays are read as registers, because a memory's reset would become logic on
# its write data
read_slang --threads 2 --keep-hierarchy --no-implicit-memories --ignore-assertions \
  --top madoc_pal {*}$::env(RESET_USE_FILES)
hierarchy -check -top madoc_pal

# Ports of every instance, so that a register is named where it is declared
tee -q -o $output_dir/instance_inputs.txt select -list */i:*
tee -q -o $output_dir/instance_outputs.txt select -list */o:*

# ------------------------------------------------------------------------------
# Flatten
# ------------------------------------------------------------------------------

yosys proc
flatten -scopename

# Only the func mode is checked. In shift the synchronizers pass their pins
# straight through, and nothing there depends on when a reset asserts.
delete -port madoc_pal/test_mode madoc_pal/scan_en
connect -nounset -set test_mode 1'b0
connect -nounset -set scan_en 1'b0

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# opt_dff folds resets and enables into the flop cells, so that a synchronous
# reset shows as the SRST pin of $sdff and $sdffe
opt_expr
opt_clean
opt_dff
opt_clean

tee -q -o $output_dir/cells.txt stat
write_json $output_dir/madoc_pal.json
