# ===========================================================================
# eco.tcl : threshold-voltage ECO on the routed database
# ===========================================================================

source flow/open_corners.tcl
flow_dont_use
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and this one only reads its SPEF.
set spef $::env(FLOW_BUILD)/14_eco_before.spef
exec openroad -threads 4 -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
read_spef $spef
report_wns
report_tns
report_worst_slack -min
report_tns -min

# Slow clock branches by threshold voltage
# Where a clock net is long and loaded, the buffers at its far end see a slow
# ramp: in routing round 7, one group-3 branch in the south-east corner of
# the south arm fed 24 leaf buffers over some 40 um, with 137 to 184 ps of
# slew at their inputs at every corner, and its 252 flops came 39 to 59 ps
# after the group's mean at SS. A clock buffer whose input ramp is over 100 ps at
# either corner, and the buffer that drives it, are swapped to SLVT, which
# switches earlier on a slow ramp. The wires stay as they are.
set slow_ramp 100.0
set clock_swaps {}
foreach cell [get_cells -quiet {clkbuf* clkload* cts*}] {
  if {![regexp {^BUF.*_ASAP7_75t_(L|R)$} [get_property $cell ref_name]]} continue
  set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $input] != 1 || [get_property $input slew_max] <= $slow_ramp} continue
  dict set clock_swaps [get_full_name $cell] [sta::sta_to_db_inst $cell]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    set upstream [$driver instance]
    if {[regexp {^(clkbuf|clkload|cts)} [get_full_name $upstream]] &&
        [regexp {^BUF.*_ASAP7_75t_(L|R)$} [get_property $upstream ref_name]]} {
      dict set clock_swaps [get_full_name $upstream] [sta::sta_to_db_inst $upstream]
    }
  }
}
dict for {name inst} $clock_swaps {
  regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  puts "FLOW: clock buffer $name to SLVT"
}
puts "FLOW: [dict size $clock_swaps] clock buffers on slow ramps swapped to SLVT"
report_wns
report_tns
report_worst_slack -min

# Setup by threshold voltage
# The resizer stops on this database (RSZ-0074: it rebuilds each net it
# changes from global routes that no longer match the routed wires). A cell
# on a path under the setup target is therefore swapped to its SLVT flavour
# instead, which keeps its footprint and pins, so no wire moves. Clock cells
# keep their flavour from here on, so that the trees keep their balance.
# The target is 10 ps of sign-off's slack. This session reads paths up to
# 7.4 ps more optimistic than sign-off (the ingress handshake of round 7b:
# 12.0 ps here, 4.6 ps at sign-off, from the extraction's via resistance and
# the port budget's reference arrival), so it swaps against 10 ps more.
set setup_target 10.0
set setup_threshold [expr {$setup_target + 10.0}]
for {set round 1} {$round <= 3} {incr round} {
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} continue
    if {[regexp {^(clkbuf|clkload|delaybuf|cts)} [$inst getName]]} continue
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    set critical 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slack_max] < $setup_threshold} { set critical 1 }
    }
    if {$critical} { lappend swaps [list $inst $faster] }
  }
  foreach swap $swaps {
    lassign $swap inst faster
    $inst swapMaster $faster
  }
  puts "FLOW: round $round swapped [llength $swaps] cells to SLVT"
  report_wns
  report_tns
  report_worst_slack -min
  if {[llength $swaps] == 0} break
}

# Capturing flops of the paths still under the target
# Once every cell of a path is SLVT, only the capturing flop is left: an SLVT
# scan flop needs 5 to 9 ps less setup time at SS than an LVT one. In round
# 7b this was the ingress handshake (s_axis_tvalid into credit_ok).
set flop_swaps 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $setup_threshold] {
  set pin_name [get_full_name [$path_end pin]]
  if {![regexp {^(.*)/D$} $pin_name -> name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {![regexp {^(SDFH.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour]} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  puts "FLOW: capturing flop $name to SLVT"
  incr flop_swaps
}
puts "FLOW: $flop_swaps capturing flops swapped to SLVT"
sta::arrivals_invalid
report_worst_slack -max
report_worst_slack -min

# Slew by threshold voltage
# The driver of each net over the slew limit is swapped to its SLVT flavour,
# the strongest of the same footprint.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[regexp {^(clkbuf|clkload|delaybuf|cts)} [$inst getName]]} continue
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour]} {
      dict set drivers [$inst getName] [list $inst [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]]
    }
  }
}
dict for {name swap} $drivers {
  lassign $swap inst master
  if {$master ne "NULL"} { $inst swapMaster $master }
}
puts "FLOW: [dict size $drivers] slew drivers swapped to SLVT"
report_check_types -max_slew -violators

# Hold by threshold voltage
# A failing hold path gets one cell a round swapped to its next slower
# flavour (SLVT to LVT, LVT to RVT), the one with the most setup slack, as
# long as that slack stays above 25 ps. The launching flop counts too, since
# a chain hop has no other cell. The target is 10 ps of sign-off's slack,
# so that the fast corner keeps a margin for the 4 to 6 ps that a block's
# hold loses in flat timing at the top. This session reads the direct hops
# of the tracker ring up to 0.23 ps more optimistic than sign-off (10.33
# against 10.10 ps in round 10b, 10.02 against 9.93 ps in round 10c, where
# sign-off's worst hold was that hop), so it slows against 1 ps more.
#
# The 25 ps guard is read before the round's swaps. In round 8 two flops
# launching setup paths with some 25 ps to spare went from LVT to RVT for
# hold, 20 ps more clock-to-output at SS each, and sign-off read +3.7 ps on
# the mask write into register file bank 2 and +8.5 ps into the mask
# window (+13.5 ps in this session before the hold rounds). So once a
# round's swaps are made, timing is updated, and any swapped cell whose
# output then reads under the setup threshold goes back to its flavour and
# is not chosen again.
set slower {SL L L R}
set hold_target 11.0
set refused {}

# One cell of each failing path, the one with the most setup slack above
# 25 ps, is swapped to its next slower flavour. A path is its list of cells
# from the capturing flop back to the launching flop; the capturing flop
# stays a candidate, since its flavour sets its hold time.
proc slow_cells {failing} {
  global slower refused setup_threshold
  set swaps {}
  foreach cells $failing {
    set best ""
    set best_slack 25.0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [regexp {^(clkbuf|clkload|delaybuf|cts)} [$inst getName]]} continue
      if {[dict exists $refused [$inst getName]]} continue
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavour]} continue
      set slack 1e9
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      if {$slack > $best_slack} {
        set best [list $inst [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $flavour]] $cell]
        set best_slack $slack
      }
    }
    if {$best ne "" && [lindex $best 1] ne "NULL" && [lsearch -exact -index 0 $swaps [lindex $best 0]] < 0} {
      lappend swaps $best
    }
  }
  set previous {}
  foreach swap $swaps {
    lassign $swap inst master
    lappend previous [$inst getMaster]
    $inst swapMaster $master
  }

  # Setup guard on the round's swaps together
  sta::arrivals_invalid
  set undone 0
  foreach swap $swaps old $previous {
    lassign $swap inst master cell
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack < $setup_threshold} {
      $inst swapMaster $old
      dict set refused [$inst getName] 1
      incr undone
      puts [format "FLOW: %s back to %s, setup %.1f ps after the round" [$inst getName] [$old getName] $slack]
    }
  }
  if {$undone} { sta::arrivals_invalid }
  return [list [expr {[llength $swaps] - $undone}] $undone]
}

for {set round 1} {$round <= 6} {incr round} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set cell [$pin instance]
      if {$cell ne "NULL" && $cell ni $cells} { lappend cells $cell }
      if {[string match */CLK [get_full_name $pin]]} break
    }
    lappend failing $cells
  }
  lassign [slow_cells $failing] count undone
  puts "FLOW: hold round $round, [llength $failing] endpoints under $hold_target ps, $count cells slowed, $undone put back"
  report_worst_slack -min
  report_wns
  if {$count + $undone == 0} break
}

# Hold of chain hops in shift mode
# The flow's constraints keep clk and hclk asynchronous, so a chain hop
# between a group-0 flop and an AHB flop, both below scan_clk in shift, has
# no hold check here. A session of its own reads the shift constraints at
# both corners and lists each hop under the target with its cells; this session
# slows one cell of each as above, judged by its functional setup slack.
set shift_db $::env(FLOW_BUILD)/14_eco_shift.odb
set shift_holds $::env(FLOW_BUILD)/14_eco_shift_holds.txt
for {set round 1} {$round <= 4} {incr round} {
  write_db $shift_db
  file delete $shift_holds
  exec env FLOW_INPUT=$shift_db FLOW_SDC=constraints/pan_mask_shift.sdc FLOW_SPEF=$spef \
    FLOW_HOLDS=$shift_holds FLOW_HOLD_TARGET=$hold_target openroad -threads 4 -exit -no_init flow/eco_shift.tcl >@ stdout 2>@ stderr
  if {![file readable $shift_holds]} { fail "the shift-mode session wrote no list" }
  set failing {}
  set in [open $shift_holds]
  foreach line [split [read $in] "\n"] {
    if {$line eq ""} continue
    lassign $line slack names
    set cells {}
    foreach name $names {
      set cell [sta::find_instance $name]
      if {$cell eq "NULL" || $cell eq ""} { fail "shift-mode path cell $name not found" }
      lappend cells $cell
    }
    lappend failing $cells
  }
  close $in
  lassign [slow_cells $failing] count undone
  puts "FLOW: shift hold round $round, [llength $failing] endpoints under $hold_target ps, $count cells slowed, $undone put back"
  if {$count + $undone == 0} break
}
file delete $shift_db

# A pin query after a swap leaves this session's WNS and TNS stale: OpenSTA
# then counts some endpoints' slack as minus their arrival (-857.65 ps here
# where the paths met). Timing is rebuilt before the figures are read.
sta::arrivals_invalid
report_worst_slack -min
report_wns

# The wires are unchanged, so the extraction still holds. The closing
# figures come from a session of its own on the written database.
write_stage
exec env FLOW_INPUT=$::env(FLOW_OUTPUT) FLOW_SPEF=$spef \
  openroad -threads 4 -exit -no_init flow/eco_report.tcl >@ stdout 2>@ stderr
