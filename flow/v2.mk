# release 2.0: release 1.0's floorplan, grid and settings, with clock gates in synthesis and the
# spare and decap plan of release 1.2 placed by the flow
include $(dir $(DESIGN_CONFIG))config.mk

# scan flops, and the gates' test inputs on the scan enable
export POST_FLOORPLAN_TCL = $(CAYENNE_FLOW)v2_floorplan.tcl

# chains, gate clones and spare groups after the first placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CAYENNE_FLOW)v2_place.tcl

# run
export NUM_CORES = 8

# the pins where release 1.3 has them
export IO_CONSTRAINTS = $(CAYENNE_FLOW)v2_pins.tcl

# spare groups after the last global placement, decap cells before detailed routing
export POST_GLOBAL_PLACE_TCL = $(CAYENNE_FLOW)v2_spares.tcl
export PRE_DETAIL_ROUTE_TCL = $(CAYENNE_FLOW)v2_decap.tcl
export SPARE_REACH ?= 150

# the tree, then port cells that its repair moved away back to their pins
export POST_CTS_TCL = $(CAYENNE_FLOW)v2_cts.tcl
