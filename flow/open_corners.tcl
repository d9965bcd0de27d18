# ===========================================================================
# open_corners.tcl : slow and fast libraries, stage database, constraints
# ===========================================================================

source flow/util.tcl
suppress_message STA 1212

# Slow and fast corners, LVT first
# The memories ship one view, which serves both corners.
define_corners slow fast
set platform_lib $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner kind} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform_lib/asap7sc7p5t_AO_${vt}_${kind}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_lib/asap7sc7p5t_INVBUF_${vt}_${kind}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform_lib/asap7sc7p5t_OA_${vt}_${kind}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_lib/asap7sc7p5t_SEQ_${vt}_${kind}_nldm_220123.lib
    read_liberty -corner $corner $platform_lib/asap7sc7p5t_SIMPLE_${vt}_${kind}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $platform_lib/fakeram_256x128.lib
  read_liberty -corner $corner $platform_lib/fakeregfile_128x64.lib
}

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Port budgets follow the built tree from the clock tree stage on
if {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# Unmatched names stop the stage from here on
guard_queries
read_sdc $::env(FLOW_SDC)

# Parasitic estimates, with clock nets on M5 where the tree runs
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
