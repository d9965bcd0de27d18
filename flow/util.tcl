# ===========================================================================
# util.tcl : procedures common to the layout stages
# ===========================================================================

# Queries that match nothing stop the session
proc guard_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::flow_unguarded_$command] ne ""} continue
    rename ::$command ::flow_unguarded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::flow_unguarded_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

# Stop the stage with a message
proc fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# Database units to microns
proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Pins in a row from a start point at a fixed step
proc place_pin_row {names layer x y dx dy size} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Instances of a master whose name matches a pattern, in dictionary order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc write_stage {} {
  write_db $::env(FLOW_OUTPUT)
}

# Cells that repair may not use: the platform's list without the scan flops,
# and the Q flop that has no scan twin
proc flow_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
}

# Warnings of check_setup, counted by kind
proc setup_problems {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  puts $report
  set problems 0
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+)} $line -> count]} {
      incr problems $count
    }
  }
  return $problems
}

# L outline, cells, macros and pins as boxes in um, for layout_image.py
proc write_boxes {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set side [um [[$block getDieArea] xMax]]
  set half [expr {$side / 2.0}]
  set line 0.2
  foreach edge [list [list 0 0 $side $line] [list [expr {$side - $line}] 0 $side $half] \
      [list $half [expr {$half - $line}] $side $half] [list $half $half [expr {$half + $line}] $side] \
      [list 0 [expr {$side - $line}] $half $side] [list 0 0 $line $side]] {
    puts $out "die $edge"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set box [$inst getBBox]
    puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  close $out
}

# Connect every supply pin, and stop if one stays open
proc connect_supplies {} {
  global_connect
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { incr open_pins }
    }
  }
  if {$open_pins} {
    fail "$open_pins supply pins are not connected"
  }
}
