# ============================================================================
# bd_top.toml  Sign-off configuration of the top level
# ============================================================================

include  = "signoff/bd_top.limits.toml"
design   = "design.json"
patience = 4

# clk_acc and clk_fe are gated from clk_vit at a fixed phase.
related_clocks = [["clk_vit", "clk_acc", "clk_fe"]]

# The hand-off database is the one of the repair rounds on the routed
# database (eco); -D stage=base reads the flow's own routed one instead.
[vars]
stage = "eco"

[files]
synth = "build/flow/bd_top/results/ihp-sg13g2/bd_top/base/1_2_yosys.v"
odb   = "build/flow/bd_top/results/ihp-sg13g2/bd_top/$stage/6_final.odb"
gds   = "build/flow/bd_top/results/ihp-sg13g2/bd_top/$stage/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The hardened lane, by the views of its own run
[[macro]]
name = "bd_lane"
lef  = "build/flow/bd_lane/results/ihp-sg13g2/bd_lane/base/bd_lane.lef"
gds  = "build/flow/bd_lane/results/ihp-sg13g2/bd_lane/base/6_final.gds"
lib  = { slow = "build/flow/bd_lane/results/ihp-sg13g2/bd_lane/base/bd_lane_slow.lib", fast = "build/flow/bd_lane/results/ihp-sg13g2/bd_lane/base/bd_lane_fast.lib", typical = "build/flow/bd_lane/results/ihp-sg13g2/bd_lane/base/bd_lane_typ.lib" }

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/bd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bd_top_shift.sdc"]

# ============================================================================
# Ports
# ============================================================================
# In shift mode the tester takes 40% of the tclk period on each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after global placement"

# ============================================================================
# Structure
# ============================================================================
# No register has a field in bits 30 to 22, so those read data bits are 0
# and those write data bits are not read. Registers are word aligned.
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "APB read data bits 30 to 22 belong to no register field and read as 0"

[[allow]]
what   = "constant_output"
names  = ["m_dci_tdata[46]", "m_dci_tdata[47]", "m_dci_tdata[59]", "m_dci_tdata[60]", "m_dci_tdata[61]", "m_dci_tdata[62]", "m_dci_tdata[63]"]
reason = "reserved bits of the DCI and end-of-boundary records, which are 0 by the record format"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "APB registers are word aligned, and write data bits 30 to 22 belong to no register field"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_rst.u_rst_sync.stage1_q", "u_clk_rst.u_rst_sync.stage2_q"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through its own two-flop synchronizer on the clk_vit root"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_clk_rst.u_prst_sync.stage1_q", "u_clk_rst.u_prst_sync.stage2_q"]
modes  = ["func"]
reason = "presetn is asserted asynchronously and released through its own two-flop synchronizer on the pclk root"

[[crossing]]
scheme = "reset"
from   = ["u_clk_rst.u_rst_sync.stage2_q"]
modes  = ["func"]
reason = "the core reset clears the APB side's core-ready synchronizer at once and is released through its two pclk flops; the commit handshake and status bits cross through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack_q", "u_apb.cfg_valid", "u_apb.req_q", "u_clk_rst.synced"]
reason = "the commit request and acknowledge and the status bits cross between pclk and clk_acc through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.pend_*", "u_apb.hop_word"]
to     = ["u_apb.stage*"]
reason = "the pending set is held while a commit is in flight and is copied into the staged set only on the synchronized commit request"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "the scan inputs are held by the tester in the functional mode and reach only the lanes' scan inputs, which the held scan enable ignores"

# ============================================================================
# Power
# ============================================================================
[power]
mode     = "func"
workload = "test=workload"

# ============================================================================
# Extra benches
# ============================================================================
[[extra_bench]]
top      = "bd_top_buffer_tb"
files    = ["tb/fe_phase.sv", "tb/apb_master.sv", "tb/llr_source.sv", "tb/dci_sink.sv", "tb/record_scoreboard.sv", "tb/dci_encoder.sv", "tests/bench/bd_top_buffer_tb.sv"]
plusargs = ["+test=buffer"]

[[extra_bench]]
top      = "bd_top_port_tb"
files    = ["tb/fe_phase.sv", "tb/apb_master.sv", "tb/llr_source.sv", "tb/dci_sink.sv", "tb/record_scoreboard.sv", "tb/dci_encoder.sv", "tests/bench/bd_top_port_tb.sv"]
plusargs = ["+test=take_point", "+test=core_reset_apb", "+test=queued_adds", "+test=commit_hold", "+test=commit_enable"]
