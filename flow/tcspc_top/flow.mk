TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK = $(TOP_ROOT)/build/tcspc_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tcspc_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_FLOW = $(TOP_ROOT)/flow/tcspc_top
TOP_COMMON = $(TOP_ROOT)/flow/common
TOP_CORES ?= 8
SLICE_VIEW_DIR ?= $(TOP_ROOT)/build/views/tcspc_slice
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES)
TOP_STAMP = cd $(TOP_ROOT) && scripts/content_stamp.sh
TOP_RTL := $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json, sys; top, slice = (json.load(open(name))["files"] for name in sys.argv[1:]); print(" ".join(name for name in top if name not in slice))' $(TOP_ROOT)/designs/tcspc_top.json $(TOP_ROOT)/designs/tcspc_slice.json))

# Every stage reads the slice's abstract and its timing views, so they count among the
# inputs of each one.
TOP_VIEWS = $(SLICE_VIEW_DIR)/tcspc_slice.lef $(SLICE_VIEW_DIR)/tcspc_slice_slow.lib $(SLICE_VIEW_DIR)/tcspc_slice_fast.lib

# The slice registers' mean clock insertion at each corner, which the top's tree is balanced to
TOP_SLICE_CLOCKS = $(SLICE_VIEW_DIR)/tcspc_slice_clock_slow.txt $(SLICE_VIEW_DIR)/tcspc_slice_clock_fast.txt

# The slice's views are made first when the top is built on them, so that 'make top-cts'
# alone does not aim the tree with an insertion file older than the slice views' scripts.
# A top built on other views (the placed views of CI) names them itself.
TOP_SLICE_VIEWS_MADE = $(if $(filter $(abspath $(SLICE_VIEW_DIR)),$(abspath $(SLICE_VIEWS))),$(SLICE_VIEWS)/tcspc_slice.lef)

# inputs of each stage besides the previous stage's result
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_ROOT)/designs/tcspc_top.json $(TOP_ROOT)/designs/tcspc_slice.json $(TOP_FLOW)/config.mk \
	$(TOP_ROOT)/constraints/tcspc_top.sdc $(TOP_ROOT)/constraints/tcspc_top_shift.sdc $(TOP_VIEWS)
TOP_FLOORPLAN_INPUTS = $(TOP_FLOW)/config.mk $(TOP_COMMON)/session.tcl $(TOP_COMMON)/wire_rc.tcl $(TOP_COMMON)/check_constraints.tcl \
	$(TOP_COMMON)/make_tracks.tcl $(TOP_COMMON)/fastroute.tcl $(TOP_FLOW)/scan_replace.tcl $(TOP_FLOW)/macro_place.tcl \
	$(TOP_FLOW)/pins.tcl $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)/check_grid.tcl $(TOP_VIEWS)
TOP_PLACE_INPUTS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/release_regions.tcl \
	$(TOP_FLOW)/post_global_place.tcl $(TOP_FLOW)/scan_stitch.tcl $(SLICE_VIEW_DIR)/tcspc_slice_scan_chains.txt $(TOP_FLOW)/reset_tree.tcl $(TOP_FLOW)/post_resize.tcl \
	$(TOP_FLOW)/check_place.tcl $(TOP_COMMON)/check_place.tcl $(TOP_COMMON)/check_grid.tcl $(TOP_VIEWS)
TOP_CTS_INPUTS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/slice_insertion.tcl $(TOP_COMMON)/post_cts.tcl \
	$(TOP_FLOW)/report_stage.tcl $(TOP_VIEWS) $(TOP_SLICE_CLOCKS)
TOP_GRT_INPUTS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/post_global_route.tcl $(TOP_FLOW)/report_stage.tcl $(TOP_FLOW)/slice_insertion.tcl $(TOP_VIEWS) $(TOP_SLICE_CLOCKS)
TOP_ROUTE_FIRST_INPUTS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/flow.mk $(TOP_VIEWS)
TOP_ROUTE_INPUTS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/flow.mk $(TOP_FLOW)/route_antennas.tcl $(TOP_VIEWS)
TOP_FILL_INPUTS = $(TOP_FLOW)/config.mk
TOP_FINAL_INPUTS = $(TOP_FLOW)/config.mk $(SLICE_VIEW_DIR)/tcspc_slice.gds $(SLICE_VIEW_DIR)/tcspc_slice_typ.lib
TOP_VIEWS_INPUTS = $(TOP_FLOW)/config.mk $(TOP_COMMON)/write_views.tcl \
	$(TOP_ROOT)/constraints/tcspc_top.sdc $(TOP_ROOT)/constraints/tcspc_top_shift.sdc
TOP_VIEW_DIR = $(TOP_ROOT)/build/views/tcspc_top

# The repair stage on the routed top writes flow variant eco: its 6_1_fill.odb, then the
# flow's own final report and GDS steps. It does not close the top yet (runs/top_eco.rst),
# so sign-off, the views and the project's checks read variant base.
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tcspc_top/eco
TOP_ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco NUM_CORES=$(TOP_CORES)

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-fill top-final top-views \
	top-floorplan-check top-early top-extra-drc top-picture top-always

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_2_route.odb
top-fill: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-views: $(TOP_VIEW_DIR)/tcspc_top.lef
top-always:

# A stamp is rewritten only when the content of its inputs changed, so a stage runs again
# after an edit and not after a fresh checkout. Its recipe runs every time, and make then
# reads its date again.
$(TOP_STAMPS)/synth: $(TOP_SLICE_VIEWS_MADE) top-always
	$(TOP_STAMP) $@ $(TOP_SYNTH_INPUTS)

$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb $(TOP_SLICE_VIEWS_MADE) top-always
	$(TOP_STAMP) $@ $(TOP_FLOORPLAN_INPUTS) $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SLICE_VIEWS_MADE) top-always
	$(TOP_STAMP) $@ $(TOP_PLACE_INPUTS) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc

$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb $(TOP_SLICE_VIEWS_MADE) top-always
	$(TOP_STAMP) $@ $(TOP_CTS_INPUTS) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc

$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb $(TOP_SLICE_VIEWS_MADE) top-always
	$(TOP_STAMP) $@ $(TOP_GRT_INPUTS) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc

$(TOP_STAMPS)/route_first: $(TOP_RESULTS)/5_1_grt.odb top-always
	$(TOP_STAMP) $@ $(TOP_ROUTE_FIRST_INPUTS) $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc

$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_2_route_first.odb top-always
	$(TOP_STAMP) $@ $(TOP_ROUTE_INPUTS) $(TOP_RESULTS)/5_2_route_first.odb $(TOP_RESULTS)/5_1_grt.sdc

$(TOP_STAMPS)/fill: $(TOP_RESULTS)/5_2_route.odb top-always
	$(TOP_STAMP) $@ $(TOP_FILL_INPUTS) $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc

$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_route.odb top-always
	$(TOP_STAMP) $@ $(TOP_FINAL_INPUTS) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc

$(TOP_STAMPS)/views: $(TOP_RESULTS)/6_final.gds top-always
	$(TOP_STAMP) $@ $(TOP_VIEWS_INPUTS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds

# each stage from the saved database of the one before
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(TOP_ORFS) do-grt

# The router's pass after its own antenna repair, in the same session, stalled in one
# worker's maze search for over 45 minutes on the second outline, after the first pass had
# ended clean. The first route is therefore kept as 5_2_route_first.odb, and the antennas
# that it leaves are repaired and routed again in a session of its own
# (route_antennas.tcl), which writes 5_2_route.odb.
# The first route stops after TOP_ROUTE_ITERATIONS iterations. With the queues of depth 6 it
# held four Metal2 spacing markers from its 14th iteration to its 17th, at about four minutes
# an iteration, and the router goes on to its 64th unless stopped. route_antennas.tcl routes
# the nets of the markers that are left again before the antennas.
TOP_ROUTE_ITERATIONS = 15

$(TOP_RESULTS)/5_2_route_first.odb: $(TOP_STAMPS)/route_first
	rm -f $(TOP_RESULTS)/5_2_route_first.odb
	$(TOP_ORFS) SKIP_ANTENNA_REPAIR_POST_DRT=1 DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) do-5_2_route
	cp $(TOP_WORK)/reports/ihp-sg13g2/tcspc_top/base/5_route_drc.rpt $(TOP_WORK)/reports/ihp-sg13g2/tcspc_top/base/5_route_first_drc.rpt
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_first.odb

$(TOP_RESULTS)/5_2_route.odb: $(TOP_STAMPS)/route
	rm -f $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/route_antennas.tcl RUN_LOG_NAME_STEM=5_2_route_antennas \
		ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)
	test -f $(TOP_RESULTS)/5_2_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/fill
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds elapsed

# hand-off views, each corner's timing model in a session of its own
$(TOP_STAMPS)/eco: $(TOP_RESULTS)/6_final.gds top-always
	$(TOP_STAMP) $@ $(TOP_FLOW)/config.mk $(TOP_FLOW)/eco.tcl $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_eco_start.odb
	for name in 6_0_eco_start 6_1_fill 5_route; do cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/$$name.sdc; done
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_ECO) do-6_final.sdc do-6_report do-gds elapsed

$(TOP_VIEW_DIR)/tcspc_top.lef: $(TOP_STAMPS)/views
	pids=""; \
	for corner in slow typ fast; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEW_DIR) & pids="$$pids $$!"; \
		$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/write_views.tcl RUN_LOG_NAME_STEM=7_views_shift_$$corner \
			VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEW_DIR) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status -eq 0 ]
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEW_DIR)/tcspc_top.gds
	cp $(TOP_ROOT)/constraints/tcspc_top.sdc $(TOP_ROOT)/constraints/tcspc_top_shift.sdc $(TOP_VIEW_DIR)/

# floorplan targets and the early sign-off run on the placed top
TOP_EARLY_OUT ?= build/signoff_only/top_early
TOP_SIGNOFF_CORES ?= 4

top-floorplan-check: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_ROOT) && scripts/check_floorplan_top.py $(TOP_RESULTS)/3_place.odb

top-early: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_ROOT) && signoff run signoff/tcspc_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_EARLY_OUT) -j $(TOP_SIGNOFF_CORES)

# the kit's extra DRC rules over the whole top, which the sign-off runs leave out at this
# size; a variant of the top's configuration is written with them on
TOP_EXTRA_DRC_OUT ?= build/signoff_only/top_extra_drc

top-extra-drc: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_ROOT)/build/signoff_variants
	sed 's/^extra_rules = false$$/extra_rules = true/' $(TOP_ROOT)/signoff/tcspc_top.toml \
		> $(TOP_ROOT)/build/signoff_variants/tcspc_top_extra_drc.toml
	grep -qx 'extra_rules = true' $(TOP_ROOT)/build/signoff_variants/tcspc_top_extra_drc.toml
	cd $(TOP_ROOT) && signoff run build/signoff_variants/tcspc_top_extra_drc.toml --only drc --out $(TOP_EXTRA_DRC_OUT) -j $(TOP_SIGNOFF_CORES)

top-picture: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_ROOT)/build/pictures
	cd $(TOP_ROOT) && openroad -python -no_init -exit scripts/layout_picture.py $(TOP_RESULTS)/6_final.odb build/pictures/tcspc_top.png
	cd $(TOP_ROOT) && openroad -python -no_init -exit scripts/congestion_picture.py $(TOP_RESULTS)/5_1_grt.odb \
		$(TOP_RESULTS)/route.guide build/pictures/tcspc_top_congestion.png
