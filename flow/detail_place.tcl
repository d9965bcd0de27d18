# ===========================================================================
# detail_place.tcl : electrical repair and legal placement
# ===========================================================================

source flow/open.tcl
flow_dont_use

# Slew, capacitance and fanout from Liberty
estimate_parasitics -placement
repair_design

# Legal rows, then flipped cells for shorter wires
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_stage
