# a slice flow that would route signals on TopMetal1, which the slice leaves to its supply pins
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
