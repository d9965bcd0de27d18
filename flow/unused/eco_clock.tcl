# ===========================================================================
# eco_clock.tcl : far clock pins onto their nearest leaf
# ===========================================================================
# Not part of the flow. It runs as the stage 'eco_clock' of flow/flow.mk at
# commit 1ad4a8e, after the threshold ECO, and was taken out at commit
# 405a06d. Since commit 5887729 the tree stage moves such flops to a nearer
# leaf before routing (flow/cts.tcl).

source flow/open_corners.tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  fail "the database has no global routes"
}

# Group of a clock net
# The group mux above the net, through tree buffers only. A net below a
# clock gate has none, so its flops never change branch.
proc tree_group {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set driver [$driver getInst]
  while {[regexp {^(clkbuf|delaybuf)} [$driver getName]]} {
    set driver [[[$driver findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set driver [$driver getInst]
  }
  if {[regexp {^u_clock_control\.u_mux_group(\d)\.u_and_or$} [$driver getName] -> group]} { return $group }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set group [tree_group [[$inst findITerm Y] getNet]]
  if {$group ne ""} { dict lappend leaves $group $inst }
}

# Far clock pins
# The tree builder can cluster a flop with leaves far from it. In round 8 a
# length-queue flop stood 43 um from its leaf buffer, and its clock pin read
# 63.7 ps of slew at TT against the sign-off's 60 ps. A flop more than 25 um
# from its leaf, on an ungated branch of a group tree, moves to the nearest
# leaf buffer of that tree when one is at least 10 um nearer, and the wires
# of both nets are routed again.
set far_limit [expr {25 * [$block getDbUnitsPerMicron]}]
set gain      [expr {10 * [$block getDbUnitsPerMicron]}]
set moves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set leaf [$net getFirstOutput]
  if {$leaf eq "NULL" || ![string match clkbuf_leaf* [[$leaf getInst] getName]]} continue
  set leaf [$leaf getInst]
  lassign [$inst getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  if {$distance <= $far_limit} continue
  set group [tree_group $net]
  if {$group eq ""} continue
  set nearest $leaf
  set nearest_distance $distance
  foreach candidate [dict get $leaves $group] {
    lassign [$candidate getLocation] candidate_x candidate_y
    set candidate_distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$candidate_distance < $nearest_distance} {
      set nearest $candidate
      set nearest_distance $candidate_distance
    }
  }
  if {$distance - $nearest_distance < $gain} continue
  lappend moves [list $clock_pin $net [[$nearest findITerm Y] getNet] $distance $nearest_distance]
}

global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move clock_pin old_net new_net distance nearest_distance
  $clock_pin disconnect
  $clock_pin connect $new_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
  puts [format "FLOW: %s from %s (%.1f um) to %s (%.1f um)" [[$clock_pin getInst] getName] \
    [$old_net getName] [um $distance] [$new_net getName] [um $nearest_distance]]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "FLOW: [llength $moves] flops moved to a nearer leaf, [dict size $touched] clock nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(FLOW_BUILD)/14_clock_drc.rpt -verbose 1
if {![design_is_routed]} {
  fail "some nets are not routed"
}

write_stage
