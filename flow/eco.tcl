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

# Setup by threshold voltage
# The resizer stops on this database (RSZ-0074: it rebuilds each net it
# changes from global routes that no longer match the routed wires). A cell
# on a failing path is therefore swapped to its SLVT flavour instead, which
# keeps its footprint and pins, so no wire moves. Clock cells keep their
# flavour, so that the trees keep their balance.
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
      if {$pin ne "" && [get_property $pin slack_max] < 0.0} { set critical 1 }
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
# a chain hop has no other cell. Routing keeps 5 ps of hold in hand for the
# coupling that sign-off adds and this session does not see.
set slower {SL L L R}
for {set round 1} {$round <= 6} {incr round} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 5.0] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set cell [$pin instance]
      if {$cell ne "NULL" && $cell ni $cells} { lappend cells $cell }
      if {[string match */CLK [get_full_name $pin]]} break
    }
    lappend failing $cells
  }
  set swaps {}
  foreach cells $failing {
    set best ""
    set best_slack 25.0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [regexp {^(clkbuf|clkload|delaybuf|cts)} [$inst getName]]} continue
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavour]} continue
      set slack 1e9
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      if {$slack > $best_slack} {
        set best [list $inst [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $flavour]]]
        set best_slack $slack
      }
    }
    if {$best ne "" && [lindex $best 1] ne "NULL" && [lsearch -exact -index 0 $swaps [lindex $best 0]] < 0} {
      lappend swaps $best
    }
  }
  foreach swap $swaps {
    lassign $swap inst master
    $inst swapMaster $master
  }
  puts "FLOW: hold round $round, [llength $failing] endpoints under 5 ps, [llength $swaps] cells slowed"
  report_worst_slack -min
  report_wns
  if {[llength $swaps] == 0} break
}

# The wires are unchanged, so the extraction still holds
report_design_area
report_wns
report_tns
report_worst_slack -min
report_tns -min

write_stage
