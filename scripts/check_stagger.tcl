# ===========================================================================
# check_stagger.tcl : shift clock stagger and group skew at each corner
# ===========================================================================

# Run as: openroad -exit -no_init -threads 1 scripts/check_stagger.tcl
# STAGGER_DB names the routed database (build/flow/6_final.odb), STAGGER_SDC
# the shift constraints and STAGGER_WORK the scratch folder. STAGGER_BYPASS=K
# feeds group K's mux from group K-1's shift clock in a copy of the database.

set database [expr {[info exists ::env(STAGGER_DB)] ? $::env(STAGGER_DB) : "build/flow/6_final.odb"}]
set shift_sdc [expr {[info exists ::env(STAGGER_SDC)] ? $::env(STAGGER_SDC) : "constraints/pan_mask_shift.sdc"}]
set work [expr {[info exists ::env(STAGGER_WORK)] ? $::env(STAGGER_WORK) : "build/checks/stagger"}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

set corners    {slow SS typical TT fast FF}
set step_range {360.0 440.0}
set skew_limit 80.0
set groups     {0 1 2 3}

proc stop {message} {
  puts "FAIL  check_stagger could not run: $message"
  exit 1
}

if {![info exists ::env(STAGGER_CORNER)]} {

  # =========================================================================
  # Extraction, one session for each corner, verdict
  # =========================================================================

  file mkdir $work
  foreach path [list $database $shift_sdc] {
    if {![file readable $path]} { stop "$path is missing" }
  }
  read_db $database
  set block [ord::get_db_block]

  # Fault: one delay line bypassed
  if {[info exists ::env(STAGGER_BYPASS)]} {
    set group $::env(STAGGER_BYPASS)
    set earlier [$block findInst u_clock_control.u_mux_group[expr {$group - 1}].u_and_or]
    set mux [$block findInst u_clock_control.u_mux_group$group.u_and_or]
    if {$earlier eq "NULL" || $mux eq "NULL"} { stop "no clock mux for group $group" }
    set shift_input [$mux findITerm B1]
    set old_net [$shift_input getNet]
    set new_net [[$earlier findITerm B1] getNet]
    $shift_input disconnect
    $shift_input connect $new_net
    puts "FAULT group $group mux shift input moved from [$old_net getName] to [$new_net getName]"
    set database $work/bypass$group.odb
    write_db $database
  }

  # Fresh extraction of the routed wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $work/final.spef
  write_spef $spef

  # The corners run side by side, each in its own session
  set ::env(STAGGER_DB) $database
  set ::env(STAGGER_SPEF) $spef
  foreach {corner kind} $corners {
    set ::env(STAGGER_CORNER) $corner
    set sessions($corner) [open "|openroad -exit -no_init -threads 1 [info script] >& $work/$corner.log" w]
  }
  set broken {}
  foreach {corner kind} $corners {
    if {[catch {close $sessions($corner)} message]} {
      lappend broken "$corner session failed ($work/$corner.log)"
    }
  }

  # Measurements: STAGGER corner group flops mean min max earliest latest
  set problems {}
  foreach {corner kind} $corners {
    set log [open $work/$corner.log]
    foreach line [split [read $log] "\n"] {
      if {[regexp {^STAGGER (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> at group count mean low high first last]} {
        dict set found $at $group [list $count $mean $low $high $first $last]
      } elseif {[regexp {^STAGGER-PROBLEM (.*)$} $line -> problem]} {
        lappend problems "$corner: $problem"
      } elseif {[regexp {^(Error|\[ERROR)} $line]} {
        lappend problems "$corner: $line"
      }
    }
    close $log
  }

  set passed 0
  set failed 0
  proc verdict {ok} {
    upvar passed passed failed failed
    if {$ok} { incr passed; return PASS }
    incr failed
    return FAIL
  }

  puts [format "%-8s %-6s %6s %9s %9s %9s %9s" corner group flops "mean ps" "min ps" "max ps" "skew ps"]
  foreach {corner kind} $corners {
    foreach group [concat $groups ahb] {
      if {![info exists found] || ![dict exists $found $corner $group] || ![dict exists $found $corner 0]} {
        lappend problems "$corner: no figures for group $group"
        continue
      }
      lassign [dict get $found $corner $group] count mean low high first last
      set skew [expr {$high - $low}]
      if {$group eq "ahb"} {
        # The AHB flops belong to group 0, so they count against its skew
        lassign [dict get $found $corner 0] count0 mean0 low0 high0
        set spread [expr {max($high, $high0) - min($low, $low0)}]
        set result [verdict [expr {$spread <= $skew_limit}]]
        puts [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f  %s: %+.1f ps from group 0's mean, group 0 with AHB spans %.1f ps (at most %.0f)" \
          $corner $group $count $mean $low $high $skew $result [expr {$mean - $mean0}] $spread $skew_limit]
      } else {
        set result [verdict [expr {$skew <= $skew_limit}]]
        puts [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f  %s" $corner $group $count $mean $low $high $skew $result]
      }
      if {$result eq "FAIL"} {
        puts "          earliest $first, latest $last"
      }
    }
  }

  # Stagger between the mean arrivals of consecutive groups
  lassign $step_range step_low step_high
  foreach {corner kind} $corners {
    foreach group [lrange $groups 1 end] {
      set earlier [expr {$group - 1}]
      if {![info exists found] || ![dict exists $found $corner $group] || ![dict exists $found $corner $earlier]} continue
      set step [expr {[lindex [dict get $found $corner $group] 1] - [lindex [dict get $found $corner $earlier] 1]}]
      if {$corner eq "typical"} {
        set result [verdict [expr {$step >= $step_low && $step <= $step_high}]]
        puts [format "stagger  %-8s group %d to %d  %7.1f ps  %s (%.0f to %.0f ps)" $corner $earlier $group $step $result $step_low $step_high]
      } else {
        puts [format "stagger  %-8s group %d to %d  %7.1f ps  (reported only)" $corner $earlier $group $step]
      }
    }
  }

  foreach problem [concat $broken $problems] {
    puts "FAIL  $problem"
    incr failed
  }
  puts "check_stagger: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ===========================================================================
# One corner: arrival of the rising shift edge at every flop
# ===========================================================================

set corner $::env(STAGGER_CORNER)
set kind [dict get $corners $corner]
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kind}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kind}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kind}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kind}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kind}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(STAGGER_DB)
read_spef $::env(STAGGER_SPEF)

# Pins that the extraction left without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} { dict set unannotated $pin 1 }
}

read_sdc $shift_sdc
set_propagated_clock [all_clocks]

# Skew is the tree's own, so the derates for on-chip variation are left out
unset_timing_derate

# Clock trees below the muxes, through buffers, inverters and clock gates
proc tree {mux} {
  set root [get_pins $mux/Y]
  set drivers {}
  set flops {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    # The tree's dummy loads (clkload) drive no net
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    lappend drivers $driver
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} {
        lappend pending {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load lib_pin_name] eq "CLK"} {
        lappend flops $load
      }
    }
  }
  return [list $drivers $flops]
}

set muxes {}
foreach group $groups {
  dict set muxes $group u_clock_control.u_mux_group$group.u_and_or
}
dict set muxes ahb u_clock_control.u_mux_ahb.u_and_or

set grouped {}
dict for {group mux} $muxes {
  # The mux must pass the shift clock in this mode
  if {[sta::pin_sim_logic_value [get_pins $mux/B2]] ne "1"} {
    puts "STAGGER-PROBLEM $mux does not select its shift input"
  }
  lassign [tree $mux] drivers flops
  foreach driver $drivers {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      puts "STAGGER-PROBLEM [get_full_name $driver] drives a tree net without parasitics"
    }
  }
  if {![llength $flops]} {
    puts "STAGGER-PROBLEM no flop below $mux"
    continue
  }
  set arrivals {}
  foreach pin $flops {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "STAGGER-PROBLEM $name has no shift clock arrival"
      continue
    }
    lappend arrivals [list $arrival $name]
    dict set grouped $name 1
  }
  set sorted [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach item $sorted { set sum [expr {$sum + [lindex $item 0]}] }
  puts [format "STAGGER %s %s %d %.2f %.2f %.2f %s %s" $corner $group [llength $sorted] \
    [expr {$sum / [llength $sorted]}] [lindex $sorted 0 0] [lindex $sorted end 0] \
    [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# Every flop must hang below one of the five muxes
set lost {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "CLK"} continue
  if {![dict exists $grouped [get_full_name $pin]]} { lappend lost [get_full_name $pin] }
}
if {[llength $lost]} {
  puts "STAGGER-PROBLEM [llength $lost] flops below no group mux, first [lindex $lost 0]"
}
