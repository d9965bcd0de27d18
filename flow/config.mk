# ===========================================================================
# config.mk : ORFS synthesis settings for pan_mask
# ===========================================================================

export DESIGN_NAME     = pan_mask
export PLATFORM        = asap7
export VERILOG_FILES   = $(sort $(wildcard $(PAN_MASK_RTL)/*.sv))
export SDC_FILE        = $(PAN_MASK_ROOT)/constraints/pan_mask_flow.sdc

# Read the SystemVerilog with slang
export SYNTH_HDL_FRONTEND = slang

# Slow corner. The first Vt gives the flops, tie cells and clock buffers:
# LVT, whose clock-to-output and setup leave more of the 888.9 ps cycle than
# RVT, while SLVT is left to repair, to stay under 35% of the cells and keep
# its leakage out of the flops.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT

# Memories from the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping for speed
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9

export SKIP_REPORT_METRICS = 1
