# ===========================================================================
# pan_mask.toml : sign-off configuration of pan_mask
# ===========================================================================

include = ["signoff/pan_mask.limits.toml", "signoff/bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
