# equivalence
EQUIV_SCRIPT := $(ROOT)/tools/equiv.sh
equiv_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# source against the synthesized netlist, guided by its stages
prove_rtl = $(equiv_env) $(EQUIV_SCRIPT) rtl $(1) $(2) $(3) $(4) $(5)

# synthesized netlist against the netlist of a layout
prove_layout = $(equiv_env) $(EQUIV_SCRIPT) layout $(1) $(2) $(3)

# two netlists of layouts, with the lockup latches of both chains bypassed
prove_layouts = $(equiv_env) $(EQUIV_SCRIPT) layouts $(1) $(2) $(3)

# a netlist of a layout whose spare flops took registers of the source, against the source's netlist
prove_spares = $(equiv_env) $(EQUIV_SCRIPT) spares $(1) $(2) $(3) $(4)

# source against a netlist with inferred clock gates, each gate taken as its bank's enable
prove_gated = $(equiv_env) $(EQUIV_SCRIPT) gated $(1) $(2) $(3) $(4)
