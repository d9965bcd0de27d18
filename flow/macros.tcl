# ===========================================================================
# macros.tcl : memory macros placed along the data flow
# ===========================================================================

source flow/open.tcl

set die [$block getDieArea]
set side [um [$die xMax]]
set half [expr {$side / 2.0}]

# Memories by hierarchy
set buffers [find_macros fakeram_256x128 u_packet_buffer*]
set masks   [find_macros fakeregfile_128x64 u_mask_store*]
set flows   [find_macros fakeram_256x128 u_flow_state*]
if {[llength $buffers] != 6 || [llength $masks] != 3 || [llength $flows] != 2} {
  fail "expected 6 buffer, 3 mask and 2 flow-state macros, found $buffers / $masks / $flows"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 11} {
  fail "$macro_count macros in the netlist, 11 expected"
}

set ram_width  16.72
set ram_height 84.0
set mask_width  8.36
set mask_height 33.6

# Buffer row across the south arm. Each bank is a mirrored pair whose pins
# face a shared channel, so the west macro is flipped to face east.
set row_y   14.04
set channel 24.0
set edge    6.0
set pair    [expr {2 * $ram_width + $channel}]
set gap     [expr {($side - 2 * $edge - 3 * $pair) / 2.0}]
for {set bank 0} {$bank < 3} {incr bank} {
  set west [expr {$edge + $bank * ($pair + $gap)}]
  set east [expr {$west + $ram_width + $channel}]
  place_macro -macro_name [lindex $buffers [expr {2 * $bank}]] -location [list $west $row_y] -orientation MY
  place_macro -macro_name [lindex $buffers [expr {2 * $bank + 1}]] -location [list $east $row_y] -orientation R0

  # Mask macro at the top of its bank's channel, pins towards the west macro
  set mask_x [expr {$west + $ram_width + ($channel - $mask_width) / 2.0}]
  set mask_y [expr {$row_y + $ram_height - $mask_height}]
  place_macro -macro_name [lindex $masks $bank] -location [list $mask_x $mask_y] -orientation R0
}

# Flow-state pair along the north edge of the west arm, pins facing each other
set flow_channel 20.0
set flow_y [expr {floor(($side - 6.0 - $ram_height) / 0.27) * 0.27}]
set flow_x [expr {0.55 * $half - $ram_width - $flow_channel / 2.0}]
place_macro -macro_name [lindex $flows 0] -location [list $flow_x $flow_y] -orientation MY
place_macro -macro_name [lindex $flows 1] -location [list [expr {$flow_x + $ram_width + $flow_channel}] $flow_y] -orientation R0

# Every macro clear of the notch and of the others
set notch [expr {round($half * [$block getDbUnitsPerMicron])}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMax] > $notch && [$box yMax] > $notch} {
    fail "[$inst getName] reaches into the notch"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# No rows under the macros and their halo
cut_rows -halo_width_x 2 -halo_width_y 2

write_stage
