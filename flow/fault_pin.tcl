# ===========================================================================
# fault_pin.tcl : copy of a placed database with one ingress pin misplaced
# ===========================================================================

# Moves s_axis_tdata[0] to the west edge, which check_floorplan.py must reject
read_db $::env(FLOW_INPUT)
place_pin -pin_name {s_axis_tdata[0]} -layer M4 -location {0.096 20.0} -pin_size {0.192 0.024} -placed_status
write_db $::env(FLOW_OUTPUT)
