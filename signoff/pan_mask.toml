# ===========================================================================
# pan_mask.toml : sign-off configuration of pan_mask
# ===========================================================================

include = ["signoff/pan_mask.limits.toml", "signoff/bumps.toml"]
design  = "design.json"
patience = 4

# The flow's build folder; a trial layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pan_mask_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pan_mask_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pan_mask_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pan_mask_mbist.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Port budgets that the locked limits leave to the specification
# ---------------------------------------------------------------------------

# hresetn is released synchronously to hclk and carries the AHB budget
[[timing.port]]
name      = "hresetn"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 1.0]

# In capture the tester drives rst_n within 100 ps of the capture clock's edge
[[timing.port]]
name      = "rst_n"
modes     = ["capture"]
input_ns  = [0.0, 0.1]

# scan_out follows the last flop of its chain outside shift; the tester is
# given 100 ps from the edge
[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.1]

# BIST results are strobed by the tester half a clk period after the edge
[[timing.port]]
name      = "mbist_*"
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.4444]

# Tester timing in shift: inputs half a period after the edge, outputs settled
# 0.5 ns before the strobe at the period's end
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [2.5, 2.5]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers.core_req", "u_ahb_registers.mask_enable", "u_core_registers.core_ack",
          "u_memory_bist.mbist_done", "u_memory_bist.mbist_fail", "u_reset_control.gen_group[0].reset_q"]
reason = "request and acknowledge toggles, MASK_ENABLE, the core reset flag and the BIST result cross through two-flop synchronizers; the BIST pair is ordered at its source, since mbist_fail settles four clk cycles (3.6 ns) before mbist_done rises and holds four cycles after it falls, more than one 2.0 ns hclk period plus the 0.89 ns crossing bound, so that a STATUS read that shows done also shows the result"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.core_addr", "u_ahb_registers.core_wdata", "u_ahb_registers.core_write"]
reason = "held by the AHB side from the request toggle until the acknowledge, and read by the core side only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_core_registers.core_rdata"]
reason = "held by the core side until the next request, and taken by the AHB side when the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_control.u_reset_synchronizer.first_stage", "u_reset_control.u_reset_synchronizer.second_stage"]
modes  = ["func", "mbist", "capture"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer; in capture the bypass mux deselects the synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "rst_n forces s_axis_tready and m_axis_tvalid low at once when it is asserted, and the ingress and egress flops see that; the synchronized core reset resets those flops within three cycles, and it holds both outputs low until after its own release, so rst_n's rising edge reaches no flop"

# ---------------------------------------------------------------------------
# Scan added in the layout
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL has the scan ports with scan_out tied low; the layout flow swaps the flops to SDFH and stitches the chains, which the functional comparisons see with scan_en and test_mode low"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_ahb_haddr[0]", "s_ahb_haddr[1]", "s_ahb_hsize", "s_ahb_htrans[0]", "s_ahb_hwdata[1]", "s_ahb_hwdata[2]",
          "s_ahb_hwdata[3]", "s_ahb_hwdata[4]", "s_ahb_hwdata[5]", "s_ahb_hwdata[6]", "s_ahb_hwdata[7]",
          "s_ahb_hwdata[8]", "s_ahb_hwdata[9]", "s_ahb_hwdata[10]", "s_ahb_hwdata[11]", "s_ahb_hwdata[12]",
          "s_ahb_hwdata[13]", "s_ahb_hwdata[14]", "s_ahb_hwdata[15]", "s_ahb_hwdata[16]", "s_ahb_hwdata[17]",
          "s_ahb_hwdata[18]", "s_ahb_hwdata[19]", "s_ahb_hwdata[20]", "s_ahb_hwdata[21]", "s_ahb_hwdata[22]",
          "s_ahb_hwdata[23]", "s_ahb_hwdata[24]", "s_ahb_hwdata[25]", "s_ahb_hwdata[26]", "s_ahb_hwdata[27]",
          "s_ahb_hwdata[28]", "s_ahb_hwdata[29]", "s_ahb_hwdata[30]", "s_ahb_hwdata[31]"]
reason = "every access is a word access, so the byte address and HSIZE are not decoded; HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY; the only writable bits are CONTROL bit 0 and COMMAND bit 0"
