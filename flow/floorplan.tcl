# ===========================================================================
# floorplan.tcl : L-shaped die and core sized from the netlist
# ===========================================================================

source flow/open.tcl

# Cell and macro area of the netlist, and what the scan swap adds
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
  }
}

# Taps, the clock tree and repair add about a quarter to the scan netlist.
# The final layout fills 53% of the L, which is three quarters of the box.
set growth 1.25
set target 0.53
set l_area [expr {(($cell_area + $scan_area) * $growth + $macro_area) / $target}]
set side [expr {sqrt($l_area / 0.75)}]
if {[info exists ::env(FLOW_DIE_SIDE)] && $::env(FLOW_DIE_SIDE) ne ""} {
  set side $::env(FLOW_DIE_SIDE)
}

# The notch corner sits on a row and site boundary
set row 0.270
set half [expr {ceil($side / 2.0 / $row) * $row}]
set side [expr {2.0 * $half}]
puts [format "FLOW: cells %.0f um2, scan swap %.0f um2, macros %.0f um2, side %.2f um, notch corner %.2f um" \
  $cell_area $scan_area $macro_area $side $half]

# North-east quarter is the notch
set margin 1.08
set die [list 0 0  $side 0  $side $half  $half $half  $half $side  0 $side]
set inner_side [expr {$side - $margin}]
set inner_half [expr {$half - $margin}]
set core [list $margin $margin  $inner_side $margin  $inner_side $inner_half \
  $inner_half $inner_half  $inner_half $inner_side  $margin $inner_side]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Die side for the bump array
set side_file [open [file rootname $::env(FLOW_OUTPUT)].side w]
puts $side_file [format %.3f $side]
close $side_file

write_stage
