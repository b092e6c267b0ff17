TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = tcspc_top
export DESIGN_NICKNAME = tcspc_top
export PLATFORM = ihp-sg13g2

# design
# The slice is a hardened block at this level, so its own sources stay out of synthesis
# and the instances are read from its Liberty view as black boxes.
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/tcspc_top.json
SLICE_DESIGN_JSON = $(PROJECT_ROOT)/designs/tcspc_slice.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; top, slice = (json.load(open(name))["files"] for name in sys.argv[1:]); print(" ".join(name for name in top if name not in slice))' $(DESIGN_JSON) $(SLICE_DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tcspc_top.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
# The functional constraints leave scan_en free when this is set, which only the flow does.
export SCAN_ENABLE_FREE = 1

# slice views
export SLICE_VIEW_DIR ?= $(PROJECT_ROOT)/build/views/tcspc_slice
export SLICE_MASTER = tcspc_slice
export SLICE_LEF ?= $(SLICE_VIEW_DIR)/tcspc_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_VIEW_DIR)/tcspc_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEW_DIR)/tcspc_slice_fast.lib
export SLICE_TYP_LIB ?= $(SLICE_VIEW_DIR)/tcspc_slice_typ.lib
export SLICE_GDS ?= $(SLICE_VIEW_DIR)/tcspc_slice.gds
$(foreach view,$(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB),$(if $(wildcard $(view)),,$(error no slice view $(view), build the slice's views first)))
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_GDS = $(SLICE_GDS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLICE_FAST_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SLICE_TYP_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# slang reads the RTL, because Yosys's own reader stops at return statements in functions.
export SYNTH_HDL_FRONTEND = slang
# Flat synthesis lets ABC work across the queue and allocator boundaries of the allocation
# loop. Registers keep their hierarchical names joined by dots, as the constraints name them.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
# Flops map to sg13g2_dfrbpq only, so that scan replacement yields sg13g2_sdfrbpq throughout.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

export PLATFORM_TCL = $(COMMON_FLOW_DIR)/session.tcl
# Estimates use the wire model fitted to sign-off extraction (runs/wire_rc_calibration.rst):
# the platform's model read the long nets of the strip 20% low at the median and Metal5 at
# less than half, so that repair left misses that only extraction found.
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/wire_rc.tcl

# floorplan
# The die is the slice row over a strip for the top's logic. Above the slices, a band of two
# row heights: the row of the 672 TDC port buffers, which sign-off wants at every port that
# switches, each under its port on the die's north edge, and above it a space left without
# cells, since pdngen joins no TopMetal1 strap to a rail on the core's north edge (PDN-0179
# with the buffer row there, runs/release_1_1.rst). The buffer row stands TDC_ROW_GAP above
# the slices: against them, its VDD rail reached 0.22 um into each slice's Metal1
# obstruction, which sign-off read as four shorts (release-1.1-third), and Metal1 wants
# 0.60 um beside a wide shape over a long run, so the rail's edge keeps 0.62 um. The strip
# is the lowest that holds the keep-out, 68 rows (260.82 um from the die's edge). The
# channels between slices hold only the TopMetal1 strap pair (8.40 um) and are 12.96 um
# wide, which gives back to the strip's utilization the core area that the band takes.
# West of slice 0 a channel of the same width holds one more pair: the buffer row's rails
# join the grid only in channels, and slice 0's TDC buffers, at the west end of the row,
# were fed from the channel 400 to 780 um east of them alone, which read 1.21% of VDD drop
# against 1% (release-1.1-third). The first two outlines had a band of five rows
# and a strip of 72 rows, and reached 46.3%; the third had no band and 20.16 um channels.
# With the slice's SRAM column on its east edge, every slice's south pins lie west of the
# keep-out.
SLICE_WIDTH := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(SLICE_LEF))
SLICE_HEIGHT := $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(SLICE_LEF))
export SLICE_CHANNEL = 12.96
export SLICE_WEST_CHANNEL = $(SLICE_CHANNEL)
export TDC_ROW_GAP = 0.84
export TDC_BAND_HEIGHT = 7.56
STRIP_HEIGHT = 257.04
export KEEPOUT_SIZE = 250.00
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 3.78
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", 2 * $(CORE_MARGIN_X) + 4 * $(SLICE_WIDTH) + 3 * $(SLICE_CHANNEL) + $(SLICE_WEST_CHANNEL) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", 2 * $(CORE_MARGIN_Y) + $(STRIP_HEIGHT) + $(SLICE_HEIGHT) + $(TDC_BAND_HEIGHT) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell awk 'BEGIN { printf "%.2f %.2f", $(DIE_WIDTH) - $(CORE_MARGIN_X), $(DIE_HEIGHT) - $(CORE_MARGIN_Y) }')
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW_DIR)/check_grid.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
# The region goes and the eight scan chains are stitched through the slices' chains, whose
# lengths the slice's chain listing gives.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export SLICE_SCAN_CHAINS = $(SLICE_VIEW_DIR)/tcspc_slice_scan_chains.txt
# The density stays above the strip's utilization (65.3% at placement). On the second
# outline, at 0.45, global placement spread 684 cells into the band of TDC port buffers that
# then stood above the slices, and a region that held the top's cells in the strip failed,
# since the placer kept every later buffer outside it.
export PLACE_DENSITY = 0.68
# The allocation region stops 16 rows below the slices, so that each slice's register
# section and pin buffers keep the strip under that slice's south pins. Full height, on the
# strip of 68 rows, it covered slice 2's pin field, slice 2's section went east of it, and
# global route left 12 overflows in a column along the region's east edge. At 20 and 24 rows
# global placement stopped in the resizer (RSZ-2008 on the reset net of one allocator).
export ALLOCATION_CLEARANCE_ROWS = 16
# Repair keeps the slice's 20% below the slew and capacitance limits, and buffers wires longer
# than 800 um (post_resize.tcl), so that the drain address and the other long nets to the
# slices get repeaters before extraction can read them over the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_WIRE_LENGTH_UM = 800
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/reset_tree.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/check_place.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# The slices' registers are aimed 0.03 ns after the top's on the placement estimate
# (a lead of -0.03 ns). The TDC ports' budgets count from the top's mean tclk arrival, and
# the dither outputs, launched in the slices, lose hold margin as the slices' registers
# come earlier, the TDC inputs as they come later. On the fast-corner estimate after the
# tree of run top-west-channel-first, with the slices 0.064 ns ahead, the dither outputs
# had 0.076 ns (146 hold buffers, which crowded the port buffers' row) and the inputs
# 0.22 ns; the window in which both keep the flow's 0.08 ns runs from 0.06 ns ahead to
# 0.076 ns after, and the balancing lands within 0.05 ns ahead of its aim. On hclk, the
# spread is least with the slices between 0.05 ns ahead and 0.19 ns after on extraction,
# which reads them up to 0.17 ns later than this estimate (post_cts.tcl). A lead of 0.05 ns
# served until the tree of the west channel's outline came out faster.
export CLOCK_SLICE_LEAD = -0.03
# Hold at the fast corner lost up to 33 ps from the flow's last report to sign-off on the
# first outline (tclk_toggle to toggle_sample), so the flow keeps 0.08 ns in hand.
export HOLD_SLACK_MARGIN = 0.08

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
# The global router's own antenna repair mends most nets with jumpers, layer changes in its
# guides that the detailed router need not take: 41 jumpers went in on 35 nets, and 17 nets
# broke the rule in the routed top. post_global_route.tcl repairs with diodes alone.
export SKIP_ANTENNA_REPAIR = 1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
