# ===========================================================================
# open.tcl : libraries, stage database and flow constraints
# ===========================================================================

source flow/util.tcl
suppress_message STA 1212

# Slow corner, LVT first
set platform_lib $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $platform_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform_lib/fakeram_256x128.lib
read_liberty $platform_lib/fakeregfile_128x64.lib

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Unmatched names stop the stage from here on
guard_queries
read_sdc $::env(FLOW_SDC)

# Parasitic estimates, with clock nets on M5 where the tree will run
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Signals stay on M2 to M7, clocks on M4 to M7 (from the floorplan's tracks on)
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
