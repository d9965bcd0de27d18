# ===========================================================================
# flow.mk : synthesis and layout stages through detailed placement
# ===========================================================================

FLOW_BUILD ?= build/flow
FLOW_CORES ?= 4
FLOW_RTL   ?= rtl

# The die side in um, frozen at the RTL freeze from routing round 2 (53% of
# the L area); empty sizes it from the netlist
FLOW_DIE_SIDE ?= 233.82

# IR sources for sign-off, written from the same bump array as the grid
FLOW_BUMPS_TOML ?= signoff/bumps.toml

FLOW_ORFS    = $(abspath $(FLOW_BUILD))/orfs
FLOW_STAGE   = flow/stage.sh
FLOW_SDC     = constraints/pan_mask_flow.sdc
FLOW_COMMON  = flow/open.tcl flow/util.tcl constraints/pan_mask_flow.sdc constraints/clocks.sdc \
               constraints/electrical.sdc constraints/interfaces.sdc

# The platform sets its own list, so the Q flop without a scan twin is added
# on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_OPENROAD = openroad -threads $(FLOW_CORES) -exit -no_init

# One layout stage: name, input database, script
define flow_stage
	$(FLOW_STAGE) $(FLOW_BUILD)/$(1).hash $(FLOW_BUILD)/$(1).odb \
	  -- $(2) flow/$(3).tcl $(FLOW_COMMON) $(4) -- \
	  env FLOW_INPUT=$(2) FLOW_OUTPUT=$(FLOW_BUILD)/$(1).odb FLOW_SDC=$(FLOW_SDC) \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_BUMPS=$(FLOW_BUILD)/bumps.tcl FLOW_DIE_SIDE=$(FLOW_DIE_SIDE) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/$(1).log flow/$(3).tcl
endef

.PHONY: synth floorplan macros pins taps bumps pdn scan global_place detail_place place \
        check-floorplan check-floorplan-fault place-report mode-report

synth:
	mkdir -p $(FLOW_BUILD)
	$(FLOW_STAGE) $(FLOW_BUILD)/1_synth.hash $(FLOW_BUILD)/1_synth.odb \
	  -- $(sort $(wildcard $(FLOW_RTL)/*.sv)) flow/config.mk $(FLOW_COMMON) -- \
	  flow/synth.sh $(FLOW_ORFS) $(abspath $(FLOW_RTL)) $(FLOW_BUILD) $(FLOW_CORES) "$(FLOW_DONT_USE)"

floorplan: synth
	$(call flow_stage,2_floorplan,$(FLOW_BUILD)/1_synth.odb,floorplan)

macros: floorplan
	$(call flow_stage,3_macros,$(FLOW_BUILD)/2_floorplan.odb,macros)

pins: macros
	$(call flow_stage,4_pins,$(FLOW_BUILD)/3_macros.odb,pins)

taps: pins
	$(call flow_stage,5_taps,$(FLOW_BUILD)/4_pins.odb,taps)

bumps: floorplan
	python3 scripts/bumps.py --side $$(cat $(FLOW_BUILD)/2_floorplan.side) \
	  --tcl $(FLOW_BUILD)/bumps.tcl --toml $(FLOW_BUMPS_TOML)

pdn: taps bumps
	$(call flow_stage,6_pdn,$(FLOW_BUILD)/5_taps.odb,pdn,$(FLOW_BUILD)/bumps.tcl)

scan: pdn
	$(call flow_stage,7_scan,$(FLOW_BUILD)/6_pdn.odb,scan)

global_place: scan
	$(call flow_stage,8_global_place,$(FLOW_BUILD)/7_scan.odb,global_place)

detail_place: global_place
	$(call flow_stage,9_detail_place,$(FLOW_BUILD)/8_global_place.odb,detail_place)

place: detail_place
	$(FLOW_CHECK) $(FLOW_BUILD)/9_detail_place.odb

# Floorplan and scan targets on the placed database
FLOW_CHECK = openroad -python -exit scripts/check_floorplan.py

check-floorplan:
	$(FLOW_CHECK) $(FLOW_BUILD)/9_detail_place.odb

# The same check must fail on a database with one ingress pin on the west edge
check-floorplan-fault: detail_place
	FLOW_INPUT=$(FLOW_BUILD)/9_detail_place.odb FLOW_OUTPUT=$(FLOW_BUILD)/fault_pin.odb \
	  $(FLOW_OPENROAD) flow/fault_pin.tcl
	! $(FLOW_CHECK) $(FLOW_BUILD)/fault_pin.odb \
	  > $(FLOW_BUILD)/fault_pin.log 2>&1
	grep -q "s_axis_tdata\[0\]" $(FLOW_BUILD)/fault_pin.log
	@echo "check_floorplan.py rejects the moved pin"

# Placed timing, worst paths, congestion and a picture
place-report: detail_place
	env FLOW_INPUT=$(FLOW_BUILD)/9_detail_place.odb FLOW_SDC=$(FLOW_SDC) \
	  FLOW_REPORTS=$(FLOW_BUILD)/reports PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/place_report.log flow/place_report.tcl
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_BUILD)/reports/placed_boxes.txt $(FLOW_BUILD)/reports/placed.png

# Placed timing in each sign-off mode, with its own constraints
FLOW_MODES = func shift capture mbist

mode-report: detail_place
	for mode in $(FLOW_MODES); do \
	  env FLOW_INPUT=$(FLOW_BUILD)/9_detail_place.odb MODE_SDC=constraints/pan_mask_$$mode.sdc \
	    FLOW_REPORTS=$(FLOW_BUILD)/reports PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(FLOW_OPENROAD) -log $(FLOW_BUILD)/mode_$$mode.log flow/mode_report.tcl || exit 1; \
	done
	grep -h "FLOW: .* problems\|worst slack\|tns" $(FLOW_BUILD)/mode_*.log

# ===========================================================================
# Layout stages after detailed placement: chains, clock trees, routing, GDS
# ===========================================================================

# These stages read both corners and, from the tree on, time the ports
# against the built tree. Their thread count is their own, since the command
# line is part of every stage's stamp.
FLOW_ROUTE_CORES ?= 6
FLOW_ROUTE_OPENROAD = openroad -threads $(FLOW_ROUTE_CORES) -exit -no_init
FLOW_CORNERS = flow/open_corners.tcl flow/util.tcl $(FLOW_SDC) constraints/clocks.sdc \
               constraints/electrical.sdc constraints/interfaces.sdc

define flow_route_stage
	$(FLOW_STAGE) $(FLOW_BUILD)/$(1).hash $(FLOW_BUILD)/$(1).odb \
	  -- $(2) flow/$(3).tcl $(FLOW_CORNERS) $(4) -- \
	  env FLOW_INPUT=$(2) FLOW_OUTPUT=$(FLOW_BUILD)/$(1).odb FLOW_SDC=$(FLOW_SDC) \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_TREE_BUILT=$(5) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FLOW_ROUTE_OPENROAD) -log $(FLOW_BUILD)/$(1).log flow/$(3).tcl
endef

.PHONY: stitch cts global_route shift_delay detail_route eco finish route

stitch: detail_place
	$(call flow_route_stage,10_stitch,$(FLOW_BUILD)/9_detail_place.odb,stitch,flow/spares.tcl,0)

cts: stitch
	$(call flow_route_stage,11_cts,$(FLOW_BUILD)/10_stitch.odb,cts,,0)

global_route: cts
	$(call flow_route_stage,12_global_route,$(FLOW_BUILD)/11_cts.odb,global_route,flow/hold_select.tcl,1)

# One delay cell on group 1's shift clock, globally routed
shift_delay: global_route
	$(call flow_route_stage,12_shift_delay,$(FLOW_BUILD)/12_global_route.odb,shift_delay,,1)

detail_route: shift_delay
	$(call flow_route_stage,13_detail_route,$(FLOW_BUILD)/12_shift_delay.odb,detail_route,,1)

# Timing ECO on the routed wires, then fill, final database, DEF, netlist and
# the GDS with the platform's layer map
eco: detail_route
	$(call flow_route_stage,14_eco,$(FLOW_BUILD)/13_detail_route.odb,eco,flow/extract.tcl flow/eco_shift.tcl flow/eco_report.tcl constraints/pan_mask_shift.sdc,1)

finish: eco
	$(call flow_route_stage,15_finish,$(FLOW_BUILD)/14_eco.odb,finish,,1)
	$(FLOW_STAGE) $(FLOW_BUILD)/6_final.gds.hash $(FLOW_BUILD)/6_final.gds \
	  -- $(FLOW_BUILD)/6_final.def flow/stream.sh -- \
	  flow/stream.sh $(FLOW_BUILD) $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.gds

route: finish

# Picture of the routed layout, fill left out
.PHONY: route-picture
route-picture: eco
	mkdir -p $(FLOW_BUILD)/reports
	env FLOW_INPUT=$(FLOW_BUILD)/14_eco.odb FLOW_BOXES=$(FLOW_BUILD)/reports/routed_boxes.txt \
	  openroad -exit -no_init flow/route_picture.tcl
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_BUILD)/reports/routed_boxes.txt $(FLOW_BUILD)/reports/routed.png

# ===========================================================================
# Cells by unit: the same synthesis with the hierarchy kept
# ===========================================================================

# Flat synthesis merges logic across units, so the split comes from a second
# run that keeps every module, and is scaled against the flat count.
SPLIT_BUILD ?= build/synth_split

.PHONY: synth-split
synth-split: synth
	mkdir -p $(SPLIT_BUILD)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(SPLIT_BUILD)) \
	  PAN_MASK_RTL=$(abspath $(FLOW_RTL)) PAN_MASK_ROOT=$(CURDIR) NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth synth
	python3 scripts/synth_split.py $(SPLIT_BUILD)/reports/asap7/pan_mask/base/synth_stat.txt \
	  $(FLOW_BUILD)/1_synth_stat.txt | tee $(SPLIT_BUILD)/split.txt
