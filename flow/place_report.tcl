# ===========================================================================
# place_report.tcl : placed timing, worst paths and congestion
# ===========================================================================

source flow/open.tcl
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Slow corner, placement parasitics, 5% derates and 27 ps from the SDC
estimate_parasitics -placement
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -max > $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/setup_endpoints.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_design_area
foreach file {wns tns worst_slack} {
  puts [string trim [read [set channel [open $reports/$file.txt]]]]
  close $channel
}

# Congestion from a global route of the placed cells
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Picture of the placement
write_boxes $reports/placed_boxes.txt
