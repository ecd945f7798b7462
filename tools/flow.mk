# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
synthesize = TMPDIR=/tmp PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(SYNTH_THREADS) $(dir $(2))

# place and route, on the stock flow
LAYOUT_EXE ?= /usr/local/bin/laypnr

# The tree builder trades skew for slack unless -max_skew bounds it, which put
# the SRAM clock pins 0.7 ns ahead of the registers. Clusters keep to the
# kit's fanout limit of 8, and the flow gives the upper levels its own rule.
CTS_ARGS ?= -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3 -apply_ndr none
VIEWER_EXE ?= openroad

# OpenROAD extracts the parasitics of the hand-off views, from the DEF and with the rules that
# sign-off takes. laypnr's extraction with the same rules gave the final layout 21% of the
# sign-off resistance and 4% more capacitance.
EXTRACT_EXE ?= openroad

# a fifth argument names another layout configuration, a sixth other tree builder arguments, a
# seventh a script after detailed routing that sources the repair (ROUTE_REPAIR_TCL) itself
ROUTE_REPAIR_TCL := $(ROOT)/tools/route_repair.tcl
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(or $(5),$(ROOT)/flow/config.mk) OPENROAD_EXE=$(LAYOUT_EXE) CTS_ARGS='$(or $(6),$(CTS_ARGS))' \
  POST_DETAIL_ROUTE_TCL=$(or $(7),$(ROUTE_REPAIR_TCL)) ROUTE_REPAIR_TCL=$(ROUTE_REPAIR_TCL) \
  WORK_HOME=$(1) FLOW_VARIANT=$(2) CAYENNE_NETLIST=$(3) CAYENNE_SDC=$(4) \
  -o $(1)/results/ihp-sg13g2/cayenne/$(2)/1_2_yosys.v \
  -o $(1)/results/ihp-sg13g2/cayenne/$(2)/1_2_yosys.sdc

# The routed repair takes back a round that it could not finish (RCX-0912, "Round N undone"), and
# the flow goes on. Where a release calls that an error, this fails on the step's log.
repair_undone_check = test -s $(1) && ! grep -H 'RCX-0912' $(1)
