# ===========================================================================
# pan_mask_capture.sdc : scan capture at speed on clk and hclk
# ===========================================================================

source constraints/clocks.sdc

# Test mode: macros idle, reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]
# Capture cycle, so the group muxes stay on clk and hclk
set_case_analysis 0 [get_ports scan_en]
# Memory BIST idle
set_case_analysis 0 [get_ports mbist_en]

source constraints/interfaces.sdc

# Reset under the tester
# With test_mode high the reset synchronizer is bypassed, so rst_n reaches the
# group reset registers as a plain tester input, timed against clk. The bound
# and the cut hold check above still apply.
set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
