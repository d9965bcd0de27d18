# ===========================================================================
# clocks.sdc : core and fabric clocks, derates, port electricals
# ===========================================================================

# Core and fabric clocks
create_clock -name clk  -period 888.9 [get_ports clk]
create_clock -name hclk -period 2000  [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source constraints/electrical.sdc
