SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = tcspc_slice
export DESIGN_NICKNAME = tcspc_slice
export PLATFORM = ihp-sg13g2

# design
DESIGN_JSON = $(PROJECT_ROOT)/designs/tcspc_slice.json
# The file list is read once, so that the flow's nested make calls inherit it.
ifndef VERILOG_FILES
VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)))
endif
export VERILOG_FILES
export VERILOG_INCLUDE_DIRS
export SDC_FILE = $(PROJECT_ROOT)/constraints/tcspc_slice.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export MODE_SDC_FILES = $(PROJECT_ROOT)/constraints/tcspc_slice_shift.sdc
export PLATFORM_TCL = $(COMMON_FLOW_DIR)/session.tcl
# The functional constraints leave scan_en free when this is set, which only the flow does.
export SCAN_ENABLE_FREE = 1

# memories
SRAM_NAME = RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = $(SRAM_NAME)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
# Flops map to sg13g2_dfrbpq only, so that scan replacement yields sg13g2_sdfrbpq throughout.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# floorplan
# The height is set by the SRAM column: four macros of 219.77 um, two page-unit channels,
# one halo between the pairs and a base of two rows, on the 3.78 um row grid. The channels
# are as narrow as the outline allows (37.27 um once the origins snap to rows), and the page
# units spill west of the column where they need room. The width gives 52% of the placed
# cell area (202,092 um2) over the core less the SRAMs, inside the 760,000 um2 of die that
# the specification allows.
export SLICE_WIDTH = 775.20
export SLICE_HEIGHT = 979.02
export SRAM_CHANNEL_HEIGHT = 36.00
export SRAM_HALO = 5.04
# The clock and reset pins at the centre of the south edge lie under the column's west end,
# and their nets reach the logic through this gap below it.
export SRAM_COLUMN_BASE = 7.56
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 4.80 3.78 $(shell awk 'BEGIN { printf "%.2f %.2f", $(SLICE_WIDTH) - 4.80, $(SLICE_HEIGHT) - 3.78 }')
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW_DIR)/check_grid.tcl

# placement
export PLACE_DENSITY = 0.60
# Repair keeps 20% below the slew and capacitance limits, because the routed wires from the
# strip to the SRAM pins in the channels load their drivers more than the estimates did.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_CLOCKS = hclk tclk
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/check_place.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# A leaf drives eight flops at most. Without sg13g2_buf_16 the tree took 5,500 um2 less area
# for the same insertion delay.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
# Hold at the SRAM address pins lost up to 55 ps from global to detailed routing, and with a
# margin of 0.03 ns the routed slice kept 7 ps of it at sign-off.
export HOLD_SLACK_MARGIN = 0.10

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/report_stage.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
