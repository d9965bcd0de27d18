# ===========================================================================
# eco_report.tcl : the ECO stage's closing figures, from its written database
# ===========================================================================

# Run by eco.tcl in a session of its own, with FLOW_INPUT naming the database
# that the stage wrote and FLOW_SPEF the routed parasitics.

source flow/open_corners.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
report_design_area
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 1 -format end -sort_by_slack
report_checks -path_delay min -group_path_count 1 -format end -sort_by_slack
