# ===========================================================================
# pan_mask.toml : sign-off configuration of pan_mask
# ===========================================================================

include = ["signoff/pan_mask.limits.toml"]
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
