# ===========================================================================
# detail_place.tcl : electrical repair and legal placement
# ===========================================================================

source flow/open.tcl
flow_dont_use

# Slew, capacitance and fanout from Liberty
estimate_parasitics -placement
repair_design
detailed_placement

# Setup before repair, as the RTL leaves it
estimate_parasitics -placement
report_wns
report_tns

# Setup repair by sizing, Vt swap and buffering, then legal rows again
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_stage
