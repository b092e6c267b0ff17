SHELL := bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp

include flow/tcspc_slice/flow.mk
include flow/tcspc_top/flow.mk

SIGNOFF_CORES ?= 6

.PHONY: ci unit pytest model lint function early-slice early-top floorplan-check signoff

# continuous integration, as run by .ci/run
ci:
	scripts/ci.sh

unit:
	scripts/run_unit_tests.sh

pytest:
	python3 -m pytest -q -p no:cacheprovider tests/model

# Murphi models (outside CI)
model:
	formal/run_models.sh

# sign-off function checks at both levels
function:
	signoff run signoff/tcspc_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff_only/top_function
	signoff run signoff/tcspc_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_only/slice_function

early-slice: slice-place
	signoff run signoff/tcspc_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff_only/slice_early

floorplan-check: slice-place
	scripts/check_floorplan.py $(SLICE_RESULTS)/3_place.odb flow/tcspc_slice/config.mk
