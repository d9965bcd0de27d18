# ===========================================================================
# pins.tcl : ports on the notch, south and west edges
# ===========================================================================

source flow/open.tcl

set die [$block getDieArea]
set side [um [$die xMax]]
set half [expr {$side / 2.0}]

# Bus bits in index order
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Horizontal pins on vertical edges (M4), vertical pins on horizontal ones (M5)
set across {0.192 0.024}
set upright {0.024 0.192}

# Ingress on both inner edges of the notch, within 40 um of its corner
set ingress [concat [bus s_axis_tdata 128] [bus s_axis_tkeep 16] [bus s_axis_tuser 9] \
  s_axis_tlast s_axis_tvalid s_axis_tready]
set split [expr {[llength $ingress] / 2}]
set ingress_pitch 0.48
set ingress_start 1.2
place_pin_row [lrange $ingress 0 [expr {$split - 1}]] M4 \
  [expr {$half - 0.096}] [expr {$half + $ingress_start}] 0 $ingress_pitch $across
place_pin_row [lrange $ingress $split end] M5 \
  [expr {$half + $ingress_start}] [expr {$half - 0.096}] $ingress_pitch 0 $upright

# Egress along the south edge under the buffer row
set egress [concat [bus m_axis_tdata 128] [bus m_axis_tkeep 16] [bus m_axis_tuser 9] \
  m_axis_tlast m_axis_tvalid m_axis_tready]
set egress_pitch 0.96
set egress_x [expr {($side - [llength $egress] * $egress_pitch) / 2.0}]
place_pin_row $egress M5 $egress_x 0.096 $egress_pitch 0 $upright

# West edge: test ports low, clocks and resets at the middle, AHB above
set west_pitch 0.96
set test [concat [bus scan_in 16] [bus scan_out 16] scan_clk scan_en test_mode mbist_en mbist_done mbist_fail]
set test_y [expr {0.42 * $side - 6.0 - [llength $test] * $west_pitch}]
place_pin_row $test M4 0.096 $test_y 0 $west_pitch $across
place_pin_row {clk rst_n} M4 0.096 [expr {0.42 * $side}] 0 $west_pitch $across
set ahb [concat hclk hresetn s_ahb_hsel [bus s_ahb_haddr 12] [bus s_ahb_htrans 2] s_ahb_hwrite \
  [bus s_ahb_hsize 3] [bus s_ahb_hwdata 32] s_ahb_hready s_ahb_hreadyout s_ahb_hresp [bus s_ahb_hrdata 32]]
place_pin_row $ahb M4 0.096 [expr {0.42 * $side + 6.0}] 0 $west_pitch $across

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail "port [$bterm getName] has no pin"
  }
}

write_stage
