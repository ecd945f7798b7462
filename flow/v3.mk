# release 3.0: release 2.0's floorplan, grid, gates and spare plan, timed at 160 MHz
include $(dir $(DESIGN_CONFIG))v2.mk

# placement
# SRAM capture flops beside their pins, then the spare groups, after the last global placement. The
# sample buffer's capture flops stand in the soft blockage of the channel between its two SRAMs, so
# spare groups may stand there too, or no spare flop lies within reach of them.
export POST_GLOBAL_PLACE_TCL = $(CAYENNE_FLOW)v3_place.tcl
export SPARE_PLAN_ARGS = --soft-open

# clock tree
# SRAM clock pins one tree level up, then release 2.0's tree stage
export POST_CTS_TCL = $(CAYENNE_FLOW)v3_cts.tcl

# routing
# One round of routed repair: at 160 MHz the first round reached +0.33 ns of the 0.6 ns setup aim
# with hold met, and a second round gained too little and was taken back, which the flow treats as
# an error. Then the trim, on parasitics extracted as sign-off extracts them, and decap cells after
# it (flow/v3_route.tcl), so that the repair has every free site: in release 2.0 they filled the
# rows before detailed routing and its round was undone.
export ROUTE_ROUNDS = 1
export TRIM_EXTRACT_EXE = openroad
# The trim times hold and setup in sign-off's three modes at both corners, from their own files.
export TRIM_MODES = func shift capture
export TRIM_SDC_DIR = $(CONSTRAINTS_DIR)/grade160
export PRE_DETAIL_ROUTE_TCL =
export DECAP_PREFIX = V3_DECAP_
