# ===========================================================================
# route_picture.tcl : boxes of the routed layout for its picture
# ===========================================================================

source flow/util.tcl
read_db $::env(FLOW_INPUT)
write_boxes $::env(FLOW_BOXES)
