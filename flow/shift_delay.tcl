# ===========================================================================
# shift_delay.tcl : delay cell on group 1's shift clock, before detail route
# ===========================================================================

source flow/open_corners.tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  fail "the database has no global routes"
}

# Group 1's shift input
# Group 0's tree is the deepest, so its flops take the shift edge latest
# after their mux, and the step from group 0 to group 1 is the shortest of
# the three. At TT it read 378, 372, 364, 353.5 and 356.2 ps in release 1.0
# and rounds 8, 9, 10a and 10b, against 360 to 440 ps, while the step from
# group 1 to group 2 read 421, 406, 433, 414.5 and 419.7 ps. One more cell
# of the delay line's own kind ahead of group 1's mux shift input moves
# group 1 alone: on round 10a's ECO database, placed and globally routed, it
# took the first step to 388.5 ps and the second to 379.5 ps (HB3 and HB2
# cells gave 23 and 12 ps, too little to centre them). The mux selects clk
# in every other mode, so nothing else moves.
#
# The cell goes in here, ahead of detailed routing: placed on the routed
# database of the ECO, the router's second pass over it stopped on a pin
# that the change had not touched (DRT-1231, commit 0e97c6b).
set delay_cells 1
set mux [$block findInst u_clock_control.u_mux_group1.u_and_or]
if {$mux eq "NULL"} { fail "no shift mux for group 1" }
set shift_input [$mux findITerm B1]
set source_net [$shift_input getNet]
if {$source_net eq "NULL"} { fail "group 1's mux has no shift clock" }

# Only the new cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$master eq "NULL"} { fail "no HB4xp67_ASAP7_75t_R in the libraries" }
lassign [$mux getLocation] mux_x mux_y
set driven $source_net
for {set index 0} {$index < $delay_cells} {incr index} {
  set name "shift_delay_group1_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  set driven $net
}
$shift_input disconnect
$shift_input connect $driven
connect_supplies
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/12_shift_delay_congestion.rpt

puts "FLOW: $delay_cells delay cell ahead of group 1's shift input"
write_stage
