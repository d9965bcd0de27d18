# ===========================================================================
# global_route.tcl : global routing on M2 to M7 and repair on its wires
# ===========================================================================

source flow/open_corners.tcl
flow_dont_use
set_propagated_clock [all_clocks]

# Hold buffers on paths that are now setup-critical
# The tree stage repairs hold on placement estimates, and some of its buffers
# land on paths that global-route wires then make setup-critical (round 2b:
# seven on one mask write path, 290 ps in all). A session of its own routes
# the tree stage's database and lists them, and they come out here before
# this session routes, because removing buffers after global routing crashed
# the router in round 4 (in GlobalRouter::removeNet). Hold is repaired again
# below on the new wires, which keeps setup slack.
set ::env(FLOW_HOLD_LIST) $::env(FLOW_BUILD)/12_setup_critical_holds.txt
exec openroad -threads 6 -exit -no_init flow/hold_select.tcl >@ stdout 2>@ stderr
set setup_critical {}
set listed [open $::env(FLOW_HOLD_LIST)]
foreach name [split [read $listed] "\n"] {
  if {$name ne ""} { lappend setup_critical [get_cells $name] }
}
close $listed
puts "FLOW: [llength $setup_critical] hold buffers removed from setup-critical paths"
if {[llength $setup_critical]} {
  remove_buffers {*}$setup_critical
}

# Routing resources
# The platform's quarter off every layer. ASAP7 has no antenna rules.
set_global_routing_layer_adjustment M2-M7 0.25
set congestion_report $::env(FLOW_BUILD)/12_congestion.rpt

pin_access
global_route -congestion_report_file $congestion_report -verbose

# Timing on global-route wires
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_tns -min

# Slew and capacitance, then setup and hold at both corners
# Routed wires came out longer than these estimates, and seven pins passed
# the 320 ps slew limit at SS in round 3, so slew is repaired with 15% to
# spare. Hold keeps 10 ps. Round 4 kept 20, which took the hold buffers over
# their budget of 8% of cell area, and its misses at the memories' input pins
# came from their late clocks, which the memory branches of the tree stage
# now remove.
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 10 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -verbose

# Slew again on the chain and port nets that timing repair leaves long
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Setup once more on the legal rows and their rerouted wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Memory write data hold
# The mask register files ask 50 ps of hold, and the cells of their write
# data select are also on setup paths with about 20 ps to spare, so a
# buffer at the data pin costs the write its setup (round 2 read -86.7 ps
# with two there). A memory data pin whose hold in this session is under
# 15 ps, 5 ps above the hold margin for the difference to sign-off's
# extraction, gets a delay cell on the launching side of its worst path
# instead: at the first pin after the launching flop whose setup slack is
# over 50 ps, so that only paths from that flop are slowed.
estimate_parasitics -global_routing
set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"]
# The paths are read out before any pin query, since a query frees them
set failing {}
foreach path_end [find_timing_paths -path_delay min -to $memory_inputs -slack_max 15.0 \
                    -group_path_count 200 -endpoint_path_count 1] {
  set inputs {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [string match */CLK [get_full_name $pin]]} break
    if {[$pin is_load] && ![string match fake* [get_property [$pin instance] ref_name]]} {
      set inputs [linsert $inputs 0 [get_full_name $pin]]
    }
  }
  lappend failing [list [get_full_name [$path_end pin]] [$path_end slack] $inputs]
}
set delayed {}
foreach item $failing {
  lassign $item endpoint slack inputs
  set chosen ""
  foreach pin $inputs {
    if {[get_property [get_pins $pin] slack_max] > 50.0} {
      set chosen $pin
      break
    }
  }
  if {$chosen eq ""} {
    puts "FLOW: no launching-side pin with setup to spare for $endpoint"
    continue
  }
  if {[dict exists $delayed $chosen]} continue
  dict set delayed $chosen $endpoint
  puts [format "FLOW: %s hold %.1f ps, delay cell at %s" $endpoint [expr {$slack * 1e12}] $chosen]
}
set index 0
dict for {pin endpoint} $delayed {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
    -load_pins [get_pins $pin] -buffer_name hold_launch_$index -net_name hold_launch_${index}_net
  incr index
}
puts "FLOW: $index delay cells on the launching side of memory data pins"

# Chain hop hold
# A chain hop runs from a flop's output straight into the next flop's scan
# input, often below the same leaf buffer, and its launching flop also
# starts functional paths. After routing, the threshold ECO speeds such
# flops for setup and can only slow cells with setup to spare, so in round 8
# two hops kept 9.2 and 9.7 ps at FF, under the release's 10 ps. A scan
# input whose hold in this session is under 15 ps, 5 ps above the hold
# margin as for the memory pins, gets a delay cell at the pin, where only
# the hop passes. The pins are read out before any insertion.
estimate_parasitics -global_routing
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"]
set hops {}
foreach path_end [find_timing_paths -path_delay min -to $scan_inputs -slack_max 15.0 \
                    -group_path_count 5000 -endpoint_path_count 1] {
  lappend hops [$path_end pin]
}
set index 0
foreach pin $hops {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name hold_chain_$index -net_name hold_chain_${index}_net
  incr index
}
puts "FLOW: $index delay cells at scan inputs under 15 ps of hold"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Slew on the incremental routes
# An incremental route can come out far longer than a fresh one: in round 4
# one scan-enable net read 427 ps here and under 272 ps when routed afresh,
# and detailed routing kept the long route (393 ps at sign-off).
estimate_parasitics -global_routing
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Setup on the buffers that this slew and fanout repair added
# In round 10 it hung 24 loads of the egress ready fan-out, 30 um wide, on
# one BUFx2 (130 ps at SS), and the stage ended at -137 ps of setup after
# -24 ps before it. Buffer removal is skipped, so that the delay cells above
# stay.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 10 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

check_placement -verbose
connect_supplies
check_antennas

estimate_parasitics -global_routing
report_design_area
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage
