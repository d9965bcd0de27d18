# ===========================================================================
# pan_mask_mbist.sdc : memory BIST on clk and hclk
# ===========================================================================

source constraints/clocks.sdc

# Scan test off
set_case_analysis 0 [get_ports test_mode]
# Group muxes on clk and hclk
set_case_analysis 0 [get_ports scan_en]
# Memory BIST runs on every macro
set_case_analysis 1 [get_ports mbist_en]

source constraints/interfaces.sdc
