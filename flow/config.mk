export PLATFORM = ihp-sg13g2
export DESIGN_NAME = cayenne
export DESIGN_NICKNAME = cayenne

# inputs from the root makefile
export SYNTH_NETLIST_FILES = $(CAYENNE_NETLIST)
export SDC_FILE = $(CAYENNE_SDC)
export CAYENNE_SDC_FILE = $(CAYENNE_SDC)
export CAYENNE_FLOW = $(dir $(DESIGN_CONFIG))

# kit SRAMs
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTERS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(CAYENNE_FLOW)parasitics.tcl

# run
export NUM_CORES ?= 4
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# floorplan
# The outline was frozen at the RTL freeze, where the first synthesis gave 53%
# starting utilization at 1.5:1. Given as coordinates, it no longer follows the
# netlist's area.
export DIE_AREA = 0 0 1895.545 1263.76
export CORE_AREA = 34.02 22.68 1861.525 1241.08
export MAKE_TRACKS = $(CAYENNE_FLOW)tracks.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(CAYENNE_FLOW)scan_swap.tcl
export IO_CONSTRAINTS = $(CAYENNE_FLOW)pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# macros, rows and grid
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(CAYENNE_FLOW)macros.tcl
export TAPCELL_TCL = $(CAYENNE_FLOW)rows.tcl
export PDN_TCL = $(CAYENNE_FLOW)pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CAYENNE_FLOW)first_place.tcl
export POST_DETAIL_PLACE_TCL = $(CAYENNE_FLOW)place_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# clock tree, then repair against the constraints read again
export PRE_CTS_TCL = $(CAYENNE_FLOW)clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CAYENNE_FLOW)clock_tree.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(CAYENNE_FLOW)fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CAYENNE_FLOW)route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(CAYENNE_FLOW)route_report.tcl

# fill cells alone in releases 1.0 and 1.1; release 1.2 adds decap cells to the
# routed layout, where they broke no rule (run decap-trial)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final database and reports
export POST_FINAL_REPORT_TCL = $(CAYENNE_FLOW)final_report.tcl
