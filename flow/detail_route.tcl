# ===========================================================================
# detail_route.tcl : detailed routing on the global-route guides
# ===========================================================================

source flow/open_corners.tcl
set_propagated_clock [all_clocks]

# Layers M2 to M7 come from set_routing_layers in open_corners.tcl
if {![grt::have_routes]} {
  fail "the database has no global routes"
}

detailed_route -output_drc $::env(FLOW_BUILD)/13_route_drc.rpt \
  -output_maze $::env(FLOW_BUILD)/13_maze.log \
  -drc_report_iter_step 5 -verbose 1

# ASAP7 has no antenna rules, so this only shows that none are broken
check_antennas

if {![design_is_routed]} {
  fail "some nets are not routed"
}
report_design_area

write_stage
