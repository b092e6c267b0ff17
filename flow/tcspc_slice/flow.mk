SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_WORK = $(SLICE_ROOT)/build/tcspc_slice
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/tcspc_slice/base
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SLICE_ROOT)/flow/tcspc_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=base NUM_CORES=8

.PHONY: slice-synth slice-floorplan slice-place

slice-synth:
	$(SLICE_ORFS) synth

$(SLICE_RESULTS)/1_synth.odb:
	$(SLICE_ORFS) synth

slice-floorplan: $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/2_floorplan.odb: | $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_ORFS) do-floorplan

slice-place: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_ORFS) do-place
