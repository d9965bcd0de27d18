# ===========================================================================
# cts.tcl : clock trees, timing repair at both corners, legal rows
# ===========================================================================

source flow/open_corners.tcl
flow_dont_use

# Clock gates off the tree
# The tree builder puts the memories' clock gates on a macro tree of their
# own, clocked well ahead of the flops. Each gate's clock pin is taken off
# during the build and then hung on the nearest leaf of its group's register
# tree, so that the gate, and the memory behind it, sees the flops' latency.
set gate_clocks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "[$inst getName] has no clock net" }
  lappend gate_clocks [list $inst $net]
  $iterm disconnect
}
puts "FLOW: [llength $gate_clocks] clock gates taken off the tree"

# AHB mux off the tree
# Its shift input hangs on group 0's mux output. Left there, the tree builder
# balances the AHB flops behind it against the whole clk tree and puts about
# 480 ps of delay buffers ahead of the mux (round 2b), so the input is taken
# off during the build and put back on the mux output, where the AHB tree
# below its own mux matches group 0's tree.
set ahb_input [[$block findInst u_clock_control.u_mux_ahb.u_and_or] findITerm B1]
set group0_output [[$block findInst u_clock_control.u_mux_group0.u_and_or] findITerm Y]
$ahb_input disconnect

# Trees
# One tree below each group mux and the AHB mux, on BUFx12 in LVT, with the
# wires estimated on M5.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Leaf buffers below a clock net: buffers that drive flop clock pins
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set driver [$current getFirstOutput]
        if {$driver ne "NULL"} { dict set leaves [[$driver getInst] getName] $current }
      } elseif {[regexp {^(BUF|INV)} $master]} {
        # Dummy loads that balance the tree drive nothing
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  return $leaves
}

foreach pair $gate_clocks {
  lassign $pair gate net
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 1e12
  dict for {name leaf_net} [tree_leaves $net] {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best $net }
  [$gate findITerm CLK] connect $best
  puts [format "FLOW: %s clocked from %s, %.1f um away" [$gate getName] [$best getName] [um $best_distance]]
}

$ahb_input connect [$group0_output getNet]

# Memory clock drivers
# ICGx1 alone drives the memory's clock pin at the macro's edge, with
# 300 ps of slew and 120 ps of wire that push the memory's clock late and
# its input hold out. A BUFx12 halfway along takes the wire.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pair $gate_clocks {
  set gate [lindex $pair 0]
  set gate_net [[$gate findITerm GCLK] getNet]
  set name "[$gate getName]_drive"
  set driven_net [odb::dbNet_create $block "${name}_net"]
  $driven_net setSigType CLOCK
  set pins {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $driven_net
  }
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $driven_net
  lassign [$gate getLocation] gate_x gate_y
  set pin_box [[lindex $pins 0] getBBox]
  $buffer setLocation [expr {($gate_x + [$pin_box xMin]) / 2}] [expr {($gate_y + [$pin_box yMin]) / 2}]
  $buffer setPlacementStatus PLACED
}
connect_supplies

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Shift group of each chained flop
proc read_groups {} {
  set group_of {}
  set chains [open $::env(FLOW_BUILD)/10_stitch.chains]
  foreach line [split [read $chains] "\n"] {
    if {[string match #* $line] || [llength $line] != 4} continue
    lassign $line chain group position name
    dict set group_of $name $group
  }
  close $chains
  return $group_of
}

# Insertion delay of each group
# Mean arrival of each group's flops, by clock and corner, from the same
# measurement that places the port budgets
proc report_group_latency {} {
  set group_of [read_groups]
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name [$pin instance]]
      if {![dict exists $group_of $name]} continue
      dict for {corner time} $corners {
        dict lappend sums "$clock group [dict get $group_of $name] $corner" $time
      }
    }
  }
  foreach key [lsort [dict keys $sums]] {
    set times [dict get $sums $key]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "FLOW: latency %-22s %5d flops mean %6.1f ps spread %6.1f ps" $key [llength $times] [expr {$mean * 1e12}] [expr {$spread * 1e12}]]
  }
}
report_group_latency

set group_of [read_groups]

# AHB shift delay
# In shift the AHB flops take group 0's clock through their own mux and the
# hclk tree, which is far shallower than group 0's tree (round 3 at SS:
# 120 ps against 380 ps from the clock port). Buffers ahead of the mux's
# shift input make up the difference at the slow corner, so that the AHB
# flops shift with group 0 and its chain hops into and out of them keep
# their hold. The flow never times this input, so the chain is measured here.
proc clock_arrival_at {pin_name clock corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { fail "no $clock arrival at $pin_name" }
  return [dict get $times $clock $corner]
}

proc mean_tree_latency {clock root_pin names corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {$names ne "all" && ![dict exists $names [sta::get_full_name [$pin instance]]]} continue
    lappend times [dict get $corners $corner]
  }
  if {![llength $times]} { fail "no flops of $clock below $root_pin" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [expr {$mean - [clock_arrival_at $root_pin $clock $corner]}]
}

set group0_names {}
dict for {name group} $group_of {
  if {$group == 0} { dict set group0_names $name 1 }
}
sta::worst_slack_cmd max
set group0_tree [mean_tree_latency clk u_clock_control.u_mux_group0.u_and_or/Y $group0_names slow]
set ahb_tree [mean_tree_latency hclk u_clock_control.u_mux_ahb.u_and_or/Y all slow]
set shift_delay [expr {$group0_tree - $ahb_tree}]
puts [format "FLOW: group 0 tree %.1f ps, AHB tree %.1f ps, shift delay wanted %.1f ps at SS" \
  [expr {$group0_tree * 1e12}] [expr {$ahb_tree * 1e12}] [expr {$shift_delay * 1e12}]]

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set mux_location [[$block findInst u_clock_control.u_mux_ahb.u_and_or] getLocation]
set delay_count 0
while {1} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set delay [expr {[clock_arrival_at u_clock_control.u_mux_ahb.u_and_or/B1 clk slow] \
    - [clock_arrival_at u_clock_control.u_mux_group0.u_and_or/Y clk slow]}]
  if {$delay >= $shift_delay - 10e-12} break
  if {$delay_count >= 40} { fail "AHB shift delay stops at [expr {$delay * 1e12}] ps" }
  set name "clkbuf_ahb_shift_$delay_count"
  set input_net [$ahb_input getNet]
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_master $name]
  $ahb_input disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $ahb_input connect $output_net
  $buffer setLocation {*}$mux_location
  $buffer setPlacementStatus PLACED
  incr delay_count
}
connect_supplies
puts [format "FLOW: %d buffers give the AHB mux's shift input %.1f ps at SS, %.1f ps at FF" $delay_count \
  [expr {$delay * 1e12}] [expr {([clock_arrival_at u_clock_control.u_mux_ahb.u_and_or/B1 clk fast] \
  - [clock_arrival_at u_clock_control.u_mux_group0.u_and_or/Y clk fast]) * 1e12}]]

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# Setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Hold buffers against the budget of 8% of cell area
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr hold_count
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "FLOW: %d hold buffers, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

estimate_parasitics -placement
report_group_latency
report_design_area
report_wns
report_tns
report_worst_slack -min
report_tns -min

write_stage
