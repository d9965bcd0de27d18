# ===========================================================================
# pan_mask_func.sdc : functional traffic on clk and hclk
# ===========================================================================

source constraints/clocks.sdc

# Scan test off
set_case_analysis 0 [get_ports test_mode]
# Group muxes on clk and hclk
set_case_analysis 0 [get_ports scan_en]
# Memory BIST idle
set_case_analysis 0 [get_ports mbist_en]

source constraints/interfaces.sdc
