# ===========================================================================
# shift_delay.tcl : delay cell on group 1's shift clock, routed
# ===========================================================================
# Not part of the flow. It runs as the stage 'shift_delay' of flow/flow.mk
# at commit 0e97c6b, on the ECO's routed database (14_eco.odb); there its
# detailed route stopped on DRT-1231. The flow's own stage (flow/shift_delay.tcl)
# now puts the same cell in ahead of detailed routing.

source flow/open_corners.tcl
set_propagated_clock [all_clocks]

# Group 1's shift input
# Group 0's tree is the deepest, so its flops take the shift edge latest
# after their mux, and the step from group 0 to group 1 is the shortest of
# the three. At TT it read 378, 372, 364 and 353.5 ps in release 1.0 and
# rounds 8, 9 and 10 (first build), against 360 to 440 ps, while the step
# from group 1 to group 2 read 421, 406, 433 and 414.5 ps. One more cell of
# the delay line's own kind ahead of group 1's mux shift input moves group 1
# alone: on round 10's first build it took the first step to 388.5 ps and
# the second to 379.5 ps (HB3 and HB2 cells gave 23 and 12 ps, too little
# to centre them). The mux selects clk in every other mode, so nothing else
# moves.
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

# The source net lost its mux pin, so its wires are routed again
set wire [$source_net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_BUILD)/14_shift_delay_drc.rpt -verbose 1
check_antennas
if {![design_is_routed]} {
  fail "some nets are not routed"
}

puts "FLOW: $delay_cells delay cell ahead of group 1's shift input"
write_stage
