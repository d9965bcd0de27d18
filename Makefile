# ===========================================================================
# Makefile : bench, sign-off and layout targets of pan_mask
# ===========================================================================

SIGNOFF_CORES ?= 8
CONFIG        := signoff/pan_mask.toml

.PHONY: ci function bench mutants model cases xcheck early results clean

include flow/flow.mk

# ---------------------------------------------------------------------------
# Continuous integration: the README's test command
# ---------------------------------------------------------------------------

ci: model function place early check-floorplan-fault xcheck

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

xcheck:
	XCHECK_WORK=build/xcheck scripts/xcheck.sh

# ---------------------------------------------------------------------------
# Constraints and taps on the placed database
# ---------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/9_detail_place.odb --out build/signoff/early

# ---------------------------------------------------------------------------
# Every result from committed files
# ---------------------------------------------------------------------------

results: ci place-report

clean:
	rm -rf build/*
