# release 3.0: release 2.0's floorplan, grid, gates and spare plan, timed at 160 MHz
include $(dir $(DESIGN_CONFIG))v2.mk

# Decap cells go in after the routed repair (flow/v3_route.tcl), so that the repair has every free
# site: in release 2.0 they filled the rows before detailed routing and its round was undone.
export PRE_DETAIL_ROUTE_TCL =
export DECAP_PREFIX = V3_DECAP_
