# ===========================================================================
# cts.tcl : clock trees, timing repair at both corners, legal rows
# ===========================================================================

source flow/open_corners.tcl
flow_dont_use

# Clock gates off the tree
# The tree builder puts the memories' clock gates on a macro tree of their
# own, clocked well ahead of the flops. Each gate's clock pin is taken off
# during the build and then given a branch of its own below, timed so that
# the memory behind it sees the flops' latency.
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

# Gates beside their memories
# The placer puts a gate near its enable logic. In round 4 the flow-state
# gates stood 93 um from their memories' clock pins, and the ICGx1 drove that
# wire with 150 ps of slew, 174 ps from its clock pin to the memory's. Each
# gate goes beside its memory's clock pin instead, so that the enable, which
# has a cycle to spare, takes the wire.
set gate_step [expr {4 * [$block getDbUnitsPerMicron]}]
foreach pair $gate_clocks {
  set gate [lindex $pair 0]
  set pin "NULL"
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set pin $iterm }
  }
  if {$pin eq "NULL"} { fail "[$gate getName] drives no memory" }
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set gate_x [expr {[$macro_box xMin] - $gate_step}]
  } else {
    set gate_x [expr {[$macro_box xMax] + $gate_step / 4}]
  }
  $gate setLocation $gate_x [$pin_box yMin]
  $gate setPlacementStatus PLACED
}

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
# wires estimated on M5. Round 6 kept leaves within 30 um and placed the
# builder's buffers clear of the macros. On the same placement that took
# group 3's spread at SS from 44 to 65 ps at this stage (the leaf limit
# alone gave 65), so the builder's defaults stand.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Wide leaf branches
# The builder can leave a branch buffer far from its leaves. In round 7 a
# group-3 level-4 buffer at (166, 31) um drove 24 leaf buffers 25 to 40 um
# away in the south-east of the south arm, whose slow ramp put its flops up
# to 59 ps after the group's mean at SS. A branch of more than 16 leaf
# buffers whose driver stands over 25 um from their centre is split between
# two buffers of its master, each at the centre of its half of the leaves
# and both on the driver's input net. Splitting every branch of 8 leaves or
# more with its driver over 25 um away, seven in all, widened group 3's
# spread at this stage from 36.5 to 46.0 ps at SS in a trial on round 8's
# placement, so the rule keeps to the widest branches. The builder's dummy
# loads (clkload) on such a net are not leaves. In round 10 one of them kept
# an 18-leaf branch 35.5 um from its driver whole, and group 3's spread read
# 46.5 ps at SS here (30.4 ps once split), so they are skipped and stay
# beside the driver that keeps their net.
set split_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [regexp {^clkbuf_(leaf|memory)} $name]} continue
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} continue
  set leaves {}
  set dummies {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    if {![string match clkbuf_leaf* [[$iterm getInst] getName]]} {
      set leaves {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend leaves [list $iterm $x $y]
  }
  if {[llength $leaves] <= 16} continue
  set xs [lmap leaf $leaves {lindex $leaf 1}]
  set ys [lmap leaf $leaves {lindex $leaf 2}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $leaves]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $leaves]}]
  lassign [$inst getLocation] driver_x driver_y
  set offset [um [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]]
  if {$offset <= 25} continue

  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $leaves]
  set half [expr {[llength $sorted] / 2}]
  set split_name "clkbuf_split_$split_count"
  set split_net [odb::dbNet_create $block "${split_name}_net"]
  $split_net setSigType CLOCK
  set split [odb::dbInst_create $block [$inst getMaster] $split_name]
  [$split findITerm A] connect [[$inst findITerm A] getNet]
  [$split findITerm Y] connect $split_net
  foreach leaf [lrange $sorted $half end] {
    set iterm [lindex $leaf 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  foreach buffer [list $inst $split] part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set part_x [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 1}]] / [llength $part]}]
    set part_y [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 2}]] / [llength $part]}]
    $buffer setLocation [expr {int($part_x)}] [expr {int($part_y)}]
    $buffer setPlacementStatus PLACED
  }
  foreach dummy $dummies {
    lassign [$inst getLocation] x y
    $dummy setLocation $x $y
    $dummy setPlacementStatus PLACED
  }
  puts [format "FLOW: branch %s split, %d leaf buffers %.1f um from their driver, into %s" \
    $name [llength $leaves] $offset $split_name]
  incr split_count
}
puts "FLOW: $split_count wide leaf branches split"

# Spare flops on leaf buffers
# In a trial the builder hung a spare flop on a level-4 buffer 43 um away,
# which clocked it 20 ps ahead of its group and widened the group's spread
# from 30 to 50 ps. A spare flop that is not on a leaf net moves to the
# nearest leaf buffer of its group.
proc tree_group {net} {
  set driver [[$net getFirstOutput] getInst]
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
set spares_moved 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {[string match clkbuf_leaf* [[[$net getFirstOutput] getInst] getName]]} continue
  set group [tree_group $net]
  if {$group eq "" || ![dict exists $leaves $group]} { fail "no group found for spare flop [$inst getName]" }
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf [dict get $leaves $group] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  puts [format "FLOW: spare flop %s to leaf %s of group %d, %.1f um away" [$inst getName] [$nearest getName] $group [um $nearest_distance]]
  incr spares_moved
}
puts "FLOW: $spares_moved spare flops moved to a leaf buffer"

# Far flops
# The builder can cluster a flop with leaves far from it. In round 8 a
# length-queue flop stood 43.7 um from its leaf buffer, and its clock pin
# read 63.7 ps of slew at TT at sign-off against the limit of 60 ps. A flop
# more than 25 um from its leaf buffer, on a group's tree, moves to the
# nearest leaf buffer of that group when one is at least 10 um nearer.
# Spare flops are left where the step above put them.
set far_limit [expr {25 * [$block getDbUnitsPerMicron]}]
set far_gain  [expr {10 * [$block getDbUnitsPerMicron]}]
set far_moved 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set leaf [[$net getFirstOutput] getInst]
  if {![string match clkbuf_leaf* [$leaf getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  if {$distance <= $far_limit} continue
  set group [tree_group $net]
  if {$group eq "" || ![dict exists $leaves $group]} continue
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
  if {$distance - $nearest_distance < $far_gain} continue
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  puts [format "FLOW: flop %s from leaf %s (%.1f um) to leaf %s (%.1f um) of group %d" [$inst getName] \
    [$leaf getName] [um $distance] [$nearest getName] [um $nearest_distance] $group]
  incr far_moved
}
puts "FLOW: $far_moved far flops moved to a nearer leaf buffer"

# Memory gate branches
# Hung on the nearest leaf, a memory's gate and drive buffer came on top of
# the flops' latency, and in round 4 the memories of mask-store and
# packet-buffer bank 0 were clocked 110 ps after their group's flops at this
# stage (140 ps routed). That failed setup from their read data and hold at
# their inputs. Each cluster of gates now gets a branch of its own from its
# group mux, of BUFx12 stages about 60 um apart on the way to the gates, and
# delay is added below once the tree is timed.
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clusters {}
foreach pair $gate_clocks {
  lassign $pair gate net
  lassign [$gate getLocation] gate_x gate_y
  set index 0
  set joined 0
  foreach cluster $clusters {
    lassign $cluster cluster_net cluster_x cluster_y members
    if {$cluster_net eq $net && [um [expr {abs($gate_x - $cluster_x) + abs($gate_y - $cluster_y)}]] < 25} {
      lset clusters $index 3 [concat $members [list $gate]]
      set joined 1
      break
    }
    incr index
  }
  if {!$joined} { lappend clusters [list $net $gate_x $gate_y [list $gate]] }
}

set branches {}
set branch_index 0
foreach cluster $clusters {
  lassign $cluster net gate_x gate_y members
  set root [[$net getFirstOutput] getInst]
  if {![regexp {u_mux_group(\d)} [$root getName] -> group]} { fail "[$net getName] is not a group mux output" }
  lassign [$root getLocation] root_x root_y
  set distance [um [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]]
  set stages [expr {max(1, int(round($distance / 60.0)))}]
  set input_net $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clkbuf_memory_${branch_index}_$stage"
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $branch_master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [expr {$root_x + ($gate_x - $root_x) * $stage / $stages}] \
      [expr {$root_y + ($gate_y - $root_y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    set input_net $output_net
  }
  foreach gate $members {
    [$gate findITerm CLK] connect $input_net
    puts [format "FLOW: %s on branch %d of group %d, %d stages over %.1f um" [$gate getName] $branch_index $group $stages $distance]
  }
  lappend branches [list $branch_index $buffer $group $members]
  incr branch_index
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

# Routing adds more delay to this branch than to group 0's tree: in round 4
# the AHB flops shifted 7 ps after group 0's mean here and 49 ps after it
# routed, which failed hold on the chain hops into them, and in round 5,
# with the chain 40 ps short, 41 ps before it here and 5 ps before it
# routed, which failed hold on a hop out of them by 5.6 ps at FF. In
# release 1.0 the chain stopped 32 ps short and the AHB flops shifted 13.7 ps
# after group 0's mean at SS and 5.2 ps at FF, with group 0's latest flops
# 7 ps after them at FF. The chains now open with the AHB flops, so every
# hop between the two trees runs out of the AHB tree, and a later AHB clock
# only widens its hold. The chain stops 10 ps short, one buffer more than
# in release 1.0, which lands the AHB flops some 35 ps after the mean at SS
# once routed, still inside the group's skew window.
set ahb_route_allowance 10e-12

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set mux_location [[$block findInst u_clock_control.u_mux_ahb.u_and_or] getLocation]
set delay_count 0
while {1} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set delay [expr {[clock_arrival_at u_clock_control.u_mux_ahb.u_and_or/B1 clk slow] \
    - [clock_arrival_at u_clock_control.u_mux_group0.u_and_or/Y clk slow]}]
  if {$delay >= $shift_delay - $ahb_route_allowance - 10e-12} break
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

# Memory branch delay
# Delay buffers go ahead of each branch's last stage until its memories are
# clocked within 10 ps of 15 ps ahead of their group's mean at SS. Early is
# the safer side, since the memories' read paths and 50 ps input hold bind,
# and routing made these branches later than estimated in round 4.
set group_means {}
foreach group {0 1 2 3} {
  set names {}
  dict for {name flop_group} $group_of {
    if {$flop_group == $group} { dict set names $name 1 }
  }
  set root_pin u_clock_control.u_mux_group$group.u_and_or/Y
  dict set group_means $group [expr {[mean_tree_latency clk $root_pin $names slow] + [clock_arrival_at $root_pin clk slow]}]
}

proc memory_clock_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }
    }
  }
  return $pins
}

proc branch_arrival {members corner} {
  set latest 0.0
  foreach gate $members {
    foreach pin [memory_clock_pins $gate] {
      set latest [expr {max($latest, [clock_arrival_at $pin clk $corner])}]
    }
  }
  return $latest
}

foreach branch $branches {
  lassign $branch index last_stage group members
  set target [expr {[dict get $group_means $group] - 15e-12}]
  set delays 0
  while {1} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [branch_arrival $members slow]
    if {$arrival >= $target - 10e-12} break
    if {$delays >= 12} { fail "memory branch $index stops at [expr {$arrival * 1e12}] ps" }
    set name "clkbuf_memory_delay_${index}_$delays"
    set stage_input [$last_stage findITerm A]
    set input_net [$stage_input getNet]
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master $name]
    $stage_input disconnect
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $stage_input connect $output_net
    $buffer setLocation {*}[$last_stage getLocation]
    $buffer setPlacementStatus PLACED
    incr delays
  }
  puts [format "FLOW: memory branch %d of group %d, %d delay buffers, memories at %.1f ps against %.1f ps at SS, %.1f ps at FF" \
    $index $group $delays [expr {$arrival * 1e12}] [expr {$target * 1e12}] [expr {[branch_arrival $members fast] * 1e12}]]
}
connect_supplies
detailed_placement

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
