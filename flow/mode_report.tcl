# ===========================================================================
# mode_report.tcl : placed timing of one sign-off mode
# ===========================================================================

# The stage's libraries and database, then the mode's own constraints in
# place of the flow's. Clocks stay ideal until the tree is built.
set ::env(FLOW_SDC) $::env(MODE_SDC)
source flow/open.tcl
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set mode [file rootname [file tail $::env(MODE_SDC)]]

# Slow corner, placement parasitics
estimate_parasitics -placement
set problems [setup_problems]
puts "FLOW: $mode check_setup problems $problems"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports/$mode.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports/$mode.hold.txt
