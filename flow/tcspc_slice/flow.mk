SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_WORK = $(SLICE_ROOT)/build/tcspc_slice
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/tcspc_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/ihp-sg13g2/tcspc_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_VIEWS = $(SLICE_ROOT)/build/views/tcspc_slice
SLICE_FLOW = $(SLICE_ROOT)/flow/tcspc_slice
SLICE_COMMON = $(SLICE_ROOT)/flow/common
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
	WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=base NUM_CORES=8
SLICE_STAMP = cd $(SLICE_ROOT) && scripts/content_stamp.sh
SLICE_RTL := $(addprefix $(SLICE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_ROOT)/designs/tcspc_slice.json))

# inputs of each stage besides the previous stage's result
SLICE_SYNTH_INPUTS = $(SLICE_RTL) $(SLICE_ROOT)/designs/tcspc_slice.json $(SLICE_FLOW)/config.mk \
	$(SLICE_ROOT)/constraints/tcspc_slice.sdc $(SLICE_ROOT)/constraints/tcspc_slice_shift.sdc
SLICE_FLOORPLAN_INPUTS = $(SLICE_FLOW)/config.mk $(SLICE_COMMON)/session.tcl $(SLICE_COMMON)/check_constraints.tcl \
	$(SLICE_COMMON)/make_tracks.tcl $(SLICE_COMMON)/fastroute.tcl $(SLICE_FLOW)/scan_replace.tcl \
	$(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/macro_place.tcl $(SLICE_FLOW)/tapcell.tcl $(SLICE_FLOW)/pdn.tcl \
	$(SLICE_COMMON)/check_grid.tcl
SLICE_PLACE_INPUTS = $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_COMMON)/check_place.tcl
SLICE_CTS_INPUTS = $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/pre_cts.tcl $(SLICE_FLOW)/post_cts.tcl $(SLICE_COMMON)/post_cts.tcl \
	$(SLICE_FLOW)/report_stage.tcl
SLICE_GRT_INPUTS = $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/global_route.tcl $(SLICE_FLOW)/report_stage.tcl
SLICE_ROUTE_INPUTS = $(SLICE_FLOW)/config.mk
SLICE_FILL_INPUTS = $(SLICE_FLOW)/config.mk
SLICE_FINAL_INPUTS = $(SLICE_FLOW)/config.mk
SLICE_VIEWS_INPUTS = $(SLICE_FLOW)/config.mk $(SLICE_COMMON)/write_views.tcl $(SLICE_FLOW)/report_corner.tcl \
	$(SLICE_ROOT)/constraints/tcspc_slice.sdc $(SLICE_ROOT)/constraints/tcspc_slice_shift.sdc

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-fill slice-final slice-views \
	slice-scan slice-picture slice-always

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_2_route.odb
slice-fill: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-views: $(SLICE_VIEWS)/tcspc_slice.lef
slice-always:

# A stamp is rewritten only when the content of its inputs changed, so a stage runs again
# after an edit and not after a fresh checkout. Its recipe runs every time, and make then
# reads its date again.
$(SLICE_STAMPS)/synth: slice-always
	$(SLICE_STAMP) $@ $(SLICE_SYNTH_INPUTS)

$(SLICE_STAMPS)/floorplan: $(SLICE_RESULTS)/1_synth.odb slice-always
	$(SLICE_STAMP) $@ $(SLICE_FLOORPLAN_INPUTS) $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc

$(SLICE_STAMPS)/place: $(SLICE_RESULTS)/2_floorplan.odb slice-always
	$(SLICE_STAMP) $@ $(SLICE_PLACE_INPUTS) $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc

$(SLICE_STAMPS)/cts: $(SLICE_RESULTS)/3_place.odb slice-always
	$(SLICE_STAMP) $@ $(SLICE_CTS_INPUTS) $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc

$(SLICE_STAMPS)/grt: $(SLICE_RESULTS)/4_cts.odb slice-always
	$(SLICE_STAMP) $@ $(SLICE_GRT_INPUTS) $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc

$(SLICE_STAMPS)/route: $(SLICE_RESULTS)/5_1_grt.odb slice-always
	$(SLICE_STAMP) $@ $(SLICE_ROUTE_INPUTS) $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc

$(SLICE_STAMPS)/fill: $(SLICE_RESULTS)/5_2_route.odb slice-always
	$(SLICE_STAMP) $@ $(SLICE_FILL_INPUTS) $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_1_grt.sdc

$(SLICE_STAMPS)/final: $(SLICE_RESULTS)/5_route.odb slice-always
	$(SLICE_STAMP) $@ $(SLICE_FINAL_INPUTS) $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc

$(SLICE_STAMPS)/views: $(SLICE_RESULTS)/6_final.gds slice-always
	$(SLICE_STAMP) $@ $(SLICE_VIEWS_INPUTS) $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds

# each stage from the saved database of the one before
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place
	$(SLICE_ORFS) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_STAMPS)/grt
	$(SLICE_ORFS) do-grt

$(SLICE_RESULTS)/5_2_route.odb: $(SLICE_STAMPS)/route
	$(SLICE_ORFS) do-5_2_route

$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/fill
	$(SLICE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.gds: $(SLICE_STAMPS)/final
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds elapsed

# hand-off views, each corner's timing model of each mode in a session of its own, the
# sessions side by side
$(SLICE_VIEWS)/tcspc_slice.lef: $(SLICE_STAMPS)/views
	pids=""; \
	for corner in slow typ fast; do \
		$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_COMMON)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_INSERTION=1 VIEW_SCAN_FREE=1 VIEW_CORNER=$$corner VIEW_DATABASE=$(SLICE_RESULTS)/6_final.odb VIEW_DIR=$(SLICE_VIEWS) & pids="$$pids $$!"; \
		$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_COMMON)/write_views.tcl RUN_LOG_NAME_STEM=7_views_shift_$$corner \
			VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DATABASE=$(SLICE_RESULTS)/6_final.odb VIEW_DIR=$(SLICE_VIEWS) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status -eq 0 ]
	for corner in slow typ fast; do \
		$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/report_corner.tcl RUN_LOG_NAME_STEM=7_corner_$$corner \
			VIEW_CORNER=$$corner VIEW_DATABASE=$(SLICE_RESULTS)/6_final.odb VIEW_DIR=$(SLICE_VIEWS) || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/tcspc_slice.gds
	cp $(SLICE_ROOT)/constraints/tcspc_slice.sdc $(SLICE_ROOT)/constraints/tcspc_slice_shift.sdc $(SLICE_VIEWS)/
	cp $(SLICE_REPORTS)/scan_chains.txt $(SLICE_VIEWS)/tcspc_slice_scan_chains.txt

# scan flush through both chains of the final netlist, with the lengths that stitching reported
slice-scan: $(SLICE_VIEWS)/tcspc_slice.lef
	cd $(SLICE_ROOT) && scripts/scan_flush.sh $(SLICE_VIEWS)/tcspc_slice.v \
		$$(awk '$$1 == "chain" { printf "%s ", $$4 }' $(SLICE_REPORTS)/scan_chains.txt) $(SLICE_WORK)/scan_flush

slice-picture: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(SLICE_ROOT)/build/pictures
	openroad -python -no_init -exit $(SLICE_ROOT)/scripts/layout_picture.py $(SLICE_RESULTS)/6_final.odb \
		$(SLICE_ROOT)/build/pictures/tcspc_slice.png
	openroad -python -no_init -exit $(SLICE_ROOT)/scripts/congestion_picture.py $(SLICE_RESULTS)/5_1_grt.odb \
		$(SLICE_RESULTS)/route.guide $(SLICE_ROOT)/build/pictures/tcspc_slice_congestion.png
