# ===========================================================================
# Makefile : bench, sign-off and layout targets of pan_mask
# ===========================================================================

SIGNOFF_CORES ?= 8
CONFIG        := signoff/pan_mask.toml

.PHONY: ci function bench mutants model cases xcheck xcheck-fault early check-chains results clean

include flow/flow.mk

# ---------------------------------------------------------------------------
# Continuous integration: the README's test command
# ---------------------------------------------------------------------------

ci: model function place early check-floorplan-fault xcheck xcheck-fault

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

xcheck:
	XCHECK_WORK=build/xcheck scripts/xcheck.sh

# The four-state run must fail on a copy of the RTL whose TLAST is not
# qualified by the output valid
xcheck-fault:
	rm -rf build/xcheck-fault && mkdir -p build/xcheck-fault/rtl
	cp rtl/*.sv build/xcheck-fault/rtl/
	sed -i 's/assign m_axis_tlast  = out_valid & out_entry\[0\]\[0\];/assign m_axis_tlast  = out_entry[0][0];/' \
	  build/xcheck-fault/rtl/egress_stage.sv
	! cmp -s rtl/egress_stage.sv build/xcheck-fault/rtl/egress_stage.sv
	! XCHECK_RTL=build/xcheck-fault/rtl XCHECK_WORK=build/xcheck-fault/work scripts/xcheck.sh \
	  > build/xcheck-fault/xcheck.log 2>&1
	grep -q "unknown m_axis_tlast" build/xcheck-fault/xcheck.log
	@echo "xcheck.sh rejects the unqualified TLAST"

# ---------------------------------------------------------------------------
# Constraints and taps on the placed database
# ---------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/9_detail_place.odb --out build/signoff/early

# ---------------------------------------------------------------------------
# Scan chains on the stitched database
# ---------------------------------------------------------------------------

check-chains:
	openroad -python -exit scripts/check_chains.py $(FLOW_BUILD)/10_stitch.odb

# ---------------------------------------------------------------------------
# Every result from committed files
# ---------------------------------------------------------------------------

results: ci place-report

clean:
	rm -rf build/*
