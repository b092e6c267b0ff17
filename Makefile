SHELL := bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp

include flow/tcspc_slice/flow.mk
include flow/tcspc_top/flow.mk

SIGNOFF_CORES ?= 6

.PHONY: ci unit pytest model function xcheck early-slice floorplan-check signoff views \
	slice-views-placed top-synth-placed

# continuous integration, as run by .ci/run
ci:
	scripts/ci.sh

unit:
	scripts/run_unit_tests.sh

# four-state simulation from reset, no control output unknown
xcheck:
	scripts/xcheck.sh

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

# estimated slice views from placement, so that CI can synthesize the top before the
# slice is routed
PLACED_VIEWS = build/views_placed/tcspc_slice

slice-views-placed: slice-place
	for corner in slow fast; do \
		$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/write_placed_views.tcl RUN_LOG_NAME_STEM=3_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DATABASE=$(SLICE_RESULTS)/3_place.odb VIEW_DIR=$(abspath $(PLACED_VIEWS)) || exit 1; \
	done

top-synth-placed: slice-views-placed
	$(MAKE) top-synth SLICE_VIEW_DIR=$(abspath $(PLACED_VIEWS)) TOP_WORK=$(abspath build/tcspc_top_ci)

# hand-off views of both levels
views: slice-views top-views

# every level from a clean checkout, then the sign-off command at both levels and the
# project's own checks
signoff: slice-views top-views
	SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff_all.sh
