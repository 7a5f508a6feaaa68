# ------------------------------------------------------------------------------
# madoc_pal.toml
# Sign-off configuration of the madoc_pal block
# ------------------------------------------------------------------------------

include  = "signoff/madoc_pal.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/madoc_pal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/madoc_pal_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The kit's fakeram model ORs a write into the stored word, so the bench and
# gate simulation use the project's own models under the macros' names.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The last-column and last-row bounds of the loader and the sequencer load
# {select, 0} + (2 << size) - 1, which is always odd, and have no reset, so
# synthesis replaces bit 0 of each by a constant 1.
[[retimed]]
registers = ["u_loader.col_last_q[0]", "u_loader.row_last_q[0]",
             "u_sequencer.col_last_q[0]", "u_sequencer.row_last_q[0]"]
reason    = "bit 0 of each tile bound only ever loads 1 and has no reset; synthesis keeps the constant"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are 16 bits wide, and NONSEQ and SEQ transfers are taken alike"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_q_reg", "u_ahb.ack_q_reg", "u_ahb.armed_q_reg", "u_ahb.reset_hold_q_reg", "u_ahb.hold_taken_q_reg"]
reason = "request and acknowledge toggles, the reset hold and its answer, and the core end's armed flag of the register handshake, two stages each"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage0_q_reg", "u_core_reset.stage1_q_reg"]
reason = "core reset, asserted at once and released through the core domain's synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage1_q_reg"]
to     = ["u_hclk_core_reset.stage0_q_reg", "u_hclk_core_reset.stage1_q_reg"]
reason = "the core domain's reset, asserted at once into the hclk domain and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb.u_hreset_sync.stage0_q_reg", "u_ahb.u_hreset_sync.stage1_q_reg"]
reason = "AHB reset into the core domain through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.addr_q[*]_reg", "u_ahb.write_q_reg", "u_ahb.wdata_q[*]_reg",
          "u_ahb.core_rdata_q[*]_reg", "u_ahb.core_error_q_reg"]
reason = "held transfer and response, read only after the toggle that follows them is synchronized"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Port budgets in shift mode
# ------------------------------------------------------------------------------

# Functional ports keep their functional budgets at the 100 MHz shift clock.
[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["h*"]
modes     = ["shift"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]

# In the functional mode the scan ports keep the SDC's 30% of their clock's
# period, the shorter core clock's here, though only shift uses them.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Scan ports take 30% of their chain's 10 ns shift period each way.
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]
