# ===========================================================================
# hold_select.tcl : tree hold buffers on setup-critical global routes
# ===========================================================================

source flow/open_corners.tcl
flow_dont_use
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route
estimate_parasitics -global_routing

set critical [open $::env(FLOW_HOLD_LIST) w]
set count 0
foreach inst [get_cells hold*] {
  if {[get_property [get_pins [get_full_name $inst]/Y] slack_max] < 20.0} {
    puts $critical [get_full_name $inst]
    incr count
  }
}
close $critical
puts "FLOW: $count tree hold buffers on setup-critical paths"
