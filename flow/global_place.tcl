# ===========================================================================
# global_place.tcl : timing and routability driven global placement
# ===========================================================================

source flow/open.tcl
flow_dont_use

# Constraints complete before any placement
set problems [setup_problems]
if {$problems} {
  fail "check_setup found $problems problems"
}

global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
connect_supplies

# Placed timing
estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_stage
