# ===========================================================================
# taps.tcl : well taps and end caps
# ===========================================================================

source flow/open.tcl

# Rows end 2 um from every macro. Taps every 25 um keep each cell within the
# 30 um limit, also in the short rows beside macros.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_stage
