# ===========================================================================
# scan.tcl : plain flops swapped for SDFH scan flops
# ===========================================================================

source flow/open.tcl

# The kit's scan flops have extra pins, so odb can't swap the master in place.
# Each flop is rebuilt as SDFH with its nets, and keeps its name. SE goes to
# the shift select (test_mode & scan_en) that also drives the clock muxes, so
# that scan_en alone changes nothing while test_mode is low. SI loops back to
# the flop's own QN until the chains are stitched, which adds no cells and
# leaves every shift hold check in place.
set db [ord::get_db]
set select_mux [$block findInst u_clock_control.u_mux_group0.u_and_or]
if {$select_mux eq "NULL"} {
  fail "no group 0 clock mux to take the shift select from"
}
set scan_enable [[$select_mux findITerm B2] getNet]
if {$scan_enable eq "NULL"} {
  fail "the shift select has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
connect_supplies

puts "FLOW: $swapped flops swapped to SDFH, [llength $kept] sequential cells without a scan twin kept"
foreach name $kept { puts "FLOW:   kept $name" }
if {$swapped == 0} {
  fail "no flop was swapped"
}

write_stage
