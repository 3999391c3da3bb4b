# ==============================================================================
# lnb_top.toml : top-level sign-off configuration
# ==============================================================================

include = "signoff/lnb_top.limits.toml"
design  = "design.json"

# Six partitions' worth of RTL in gate-level simulation and the proofs
patience = 3

[files]
synth = "build/lnb_top/1_synth.v"
odb   = "build/lnb_top/final.odb"
gds   = "build/lnb_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lnb_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lnb_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's (fabric reset, test ports, clocks)
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Test ports switch only with the 10 ns shift clock
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["clk", "hclk", "rst_n"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["in_*", "stat_*", "dx_*", "drain_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Macros and the hardened partition
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "lnb_part"
lef  = "build/lnb_part/abstract/lnb_part.lef"
gds  = "build/lnb_part/final.gds"
lib  = { slow = "build/lnb_part/abstract/lnb_part_ss.lib", typical = "build/lnb_part/abstract/lnb_part_tt.lib", fast = "build/lnb_part/abstract/lnb_part_ff.lib" }

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst, protection and sequential attributes; the register slave takes NONSEQ and SEQ alike, BUSY as IDLE, and answers every access the same way"

# ------------------------------------------------------------------------------
# Clock and reset crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack", "u_bridge.req"]
reason = "four-phase handshake of the register bridge, two flops in each direction"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through u_rst_sync (clk) and u_bridge.u_core_rst_sync (hclk)"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_index", "u_bridge.held_write", "u_bridge.held_wdata"]
reason = "held in hclk for the whole handshake and loaded in clk only on the synchronized request's first cycle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.resp_error", "u_regs.resp_rdata"]
reason = "stable from the register access until the next request; the AHB side reads them only with the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties the top's own scan_out bits low"

# ------------------------------------------------------------------------------
# Power: the streaming rows of the workload run, after the gamma load
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
