ROOT := $(abspath .)
include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk

TOP := cayenne
TAPS ?= 1
BUILD ?= $(ROOT)/build/cayenne
SDC ?= $(ROOT)/constraints/func.sdc
export CONSTRAINTS_DIR := $(ROOT)/constraints
RTL_LIST ?= $(BUILD)/rtl.f
VARIANT ?= kt$(TAPS)
NETLIST := $(BUILD)/synth/cayenne.v
LAYOUT := $(BUILD)/layout
RESULTS := $(LAYOUT)/results/ihp-sg13g2/cayenne/$(VARIANT)
REPORTS := $(LAYOUT)/reports/ihp-sg13g2/cayenne/$(VARIANT)

.PHONY: synth floorplan place cts-trial early check-floorplan counts pictures clean \
  equiv equiv-layout flow-checks ci-flow ci
.PHONY: bench-sim placed-netlist scan-shift reset-sim occ-check occ-check-fails clock-skew own-checks
.PHONY: cts route final signoff-slack signoff

# synthesis
synth: $(NETLIST)

$(RTL_LIST): $(wildcard design.json)
	mkdir -p $(dir $@)
	python3 -c 'import json,sys; \
	seen=[]; \
	walk=lambda v: [walk(x) for x in (v.values() if isinstance(v,dict) else v)] if isinstance(v,(dict,list)) else (seen.append(v) if isinstance(v,str) and v.startswith("rtl/") and v.endswith((".sv",".v")) else None); \
	walk(json.load(open("design.json"))); \
	print("\n".join(dict.fromkeys("$(ROOT)/"+f for f in seen)))' > $@

$(NETLIST): $(RTL_LIST) $(SDC) $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)
	$(call synthesize,$(TOP),$@,$(SDC),$(RTL_LIST),$(TAPS)) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; false)
	grep -E 'FLOW-04|PROOF' $(dir $@)synth.log

# cell counts for each kernel length
counts:
	for taps in 1 2 3; do \
	  $(MAKE) --no-print-directory synth TAPS=$$taps NETLIST=$(BUILD)/synth_kt$$taps/cayenne.v || exit 1; \
	done
	grep -H 'FLOW-040' $(BUILD)/synth_kt*/synth.log

# layout
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(dir $@)
	cp $(NETLIST) $@
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(call layout,$(LAYOUT),$(VARIANT),$(NETLIST),$(SDC)) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(call layout,$(LAYOUT),$(VARIANT),$(NETLIST),$(SDC)) place
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(BUILD)/placed.def $(LAYOUT_EXE) -exit flow/write_def.tcl

cts-trial: place
	$(call layout,$(LAYOUT),$(VARIANT),$(NETLIST),$(SDC)) cts
	LAYOUT_DB=$(RESULTS)/4_cts.odb REPORT_DIR=$(REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(LAYOUT_EXE) -threads 4 -exit flow/congestion.tcl > $(REPORTS)/congestion.log 2>&1
	cat $(REPORTS)/4_clock_tree.rpt
	grep -A8 'Final congestion report' $(REPORTS)/congestion.log

# clock tree, routing and the final layout
FINAL := $(BUILD)/final

cts: place
	$(call layout,$(LAYOUT),$(VARIANT),$(NETLIST),$(SDC)) cts

route: cts
	$(call layout,$(LAYOUT),$(VARIANT),$(NETLIST),$(SDC)) route

final: route
	$(call layout,$(LAYOUT),$(VARIANT),$(NETLIST),$(SDC)) finish
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/cayenne.def
	cp $(RESULTS)/6_final.v $(FINAL)/cayenne.v
	cp $(RESULTS)/6_final.gds $(FINAL)/cayenne.gds
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL)/cayenne.def LAYOUT_IMAGE=$(FINAL)/cayenne.png \
	  $(VIEWER_EXE) -exit flow/picture.tcl

# sign-off, the own checks on the final layout first and the hand-off views last
SIGNOFF_CHECKS ?= scan-shift reset-sim occ-check check-floorplan

signoff-slack:
	signoff run signoff/cayenne.toml --only slack,electrical --out $(ROOT)/build/signoff-slack

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, and --release applies the
# release bars
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

# Release 1.0 and its sign-off run come first, then ECO 1 on its final database and its run, then
# ECO 2 on ECO 1's and ECO 3 on ECO 2's, each with its run, then release 2.0, a new layout in
# release 1.3's outline and pins, then release 3.0, its 160 MHz grade in release 2.0's outline
# and pins, and last release 3.1, release 3.0 with the reference SRAM requests mended, each with its
# run. Each run's own parasitics give its clock check, releases 3.0 and 3.1 have the repair audit,
# release 3.1 the reset window bench, and the hand-off views are release 3.1's.
signoff: final
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS)
	signoff run signoff/cayenne.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ROOT)/build/signoff/full
	$(MAKE) --no-print-directory clock-skew CHECK_SPEF=$(ROOT)/build/signoff/full/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-checks
	signoff run signoff/cayenne_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ROOT)/build/signoff/$(ECO)
	$(MAKE) --no-print-directory eco-clock-skew ECO_SPEF=$(ROOT)/build/signoff/$(ECO)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory eco2-final
	$(MAKE) --no-print-directory eco2-checks
	signoff run signoff/cayenne_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ROOT)/build/signoff/$(ECO2)
	$(MAKE) --no-print-directory eco2-clock-skew ECO2_SPEF=$(ROOT)/build/signoff/$(ECO2)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory eco3-final
	$(MAKE) --no-print-directory eco3-checks
	signoff run signoff/cayenne_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ROOT)/build/signoff/$(ECO3)
	$(MAKE) --no-print-directory eco3-clock-skew ECO3_SPEF=$(ROOT)/build/signoff/$(ECO3)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory power-1.3
	$(MAKE) --no-print-directory v2-final
	$(MAKE) --no-print-directory v2-checks
	signoff run signoff/cayenne_v2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ROOT)/build/signoff/$(V2)
	$(MAKE) --no-print-directory v2-clock-skew V2_SPEF=$(ROOT)/build/signoff/$(V2)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory v2-gate-checks v2-gate-checks-fails
	$(MAKE) --no-print-directory v2-decoupling
	$(MAKE) --no-print-directory power-2.0 v2-mode-power proof-report-wait
	$(MAKE) --no-print-directory v3-final
	$(MAKE) --no-print-directory v3-checks
	signoff run signoff/cayenne_v3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ROOT)/build/signoff/$(V3)
	$(MAKE) --no-print-directory v3-clock-skew V3_SPEF=$(ROOT)/build/signoff/$(V3)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory v3-gate-checks v3-gate-checks-fails v3-gate-leads v3-cfg-window v3-cfg-window-fails
	$(MAKE) --no-print-directory v3-decoupling
	$(MAKE) --no-print-directory power-3.0 v3-mode-power speed-2.0 speed-3.0
	$(MAKE) --no-print-directory repair-audit repair-audit-fails
	$(MAKE) --no-print-directory v31-final
	$(MAKE) --no-print-directory v31-checks
	signoff run signoff/cayenne_v31.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ROOT)/build/signoff/$(V31)
	$(MAKE) --no-print-directory v31-clock-skew V3_SPEF=$(ROOT)/build/signoff/$(V31)/parasitics/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory v31-gate-checks v31-gate-checks-fails v31-gate-leads v31-cfg-window v31-cfg-window-fails
	$(MAKE) --no-print-directory v31-decoupling
	$(MAKE) --no-print-directory power-3.1 v31-mode-power
	$(MAKE) --no-print-directory v31-repair-audit v31-repair-audit-fails
	$(MAKE) --no-print-directory ref-fanin ref-fanin-fails ref-reset ref-reset-fails
	$(MAKE) --no-print-directory views SIGNOFF_RUN=$(ROOT)/build/signoff/$(V31)

# ten worst setup and hold endpoints of each mode and corner, on a sign-off run's parasitics
.PHONY: margins
margins:
	python3 scripts/margins.py --db $(RESULTS)/6_final.odb --constraints $(ROOT)/constraints \
	  --spef-slow $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef --spef-fast $(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef \
	  --libs-slow $(SLOW_LIBS) --libs-fast $(FAST_VIEW_LIBS) --timer '$(TIMER)' --script flow/margins.tcl \
	  --out $(ROOT)/build/margins/$(notdir $(SIGNOFF_RUN))

# supply feed points at the chip's TopMetal2 straps
.PHONY: feed-points
feed-points:
	python3 scripts/feed_points.py --def $(FINAL)/cayenne.def --out signoff/cayenne.feeds.toml

# checks
FLOORPLAN_DEF ?= $(BUILD)/placed.def

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config flow/config.mk --netlist $(NETLIST) \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(USED_CHECK)

early: $(BUILD)/placed.def
	signoff run signoff/cayenne.toml --early $(BUILD)/placed.def

# equivalence
equiv: $(NETLIST)
	$(call prove_rtl,$(BUILD)/equiv/rtl,$(NETLIST),$(dir $(NETLIST))stages,$(RTL_LIST),$(TAPS))

equiv-layout: $(NETLIST)
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_NETLIST=$(BUILD)/placed.v $(LAYOUT_EXE) -exit flow/write_netlist.tcl
	$(call prove_layout,$(BUILD)/equiv/layout,$(NETLIST),$(BUILD)/placed.v)

# formal proofs
PROOF_DIR ?= $(ROOT)/build/formal

.PHONY: proof
proof:
	mkdir -p $(PROOF_DIR)
	cd formal && sby -f -d $(abspath $(PROOF_DIR))/load_abort load_abort.sby > $(abspath $(PROOF_DIR))/load_abort.log 2>&1 \
	  || (grep -E 'summary|DONE|ERROR' $(abspath $(PROOF_DIR))/load_abort.log; false)
	grep -E 'summary: successful|DONE' $(PROOF_DIR)/load_abort.log

# release 1.3's waited bit, proven on its patched sources and on release 2.0's, which keep it
report_wait_proof = cd formal && PATCHED_RTL=$(1) sby -f -d $(abspath $(PROOF_DIR))/report_wait_$(2) report_wait.sby \
  > $(abspath $(PROOF_DIR))/report_wait_$(2).log 2>&1 \
  || (grep -E 'summary|DONE|ERROR' $(abspath $(PROOF_DIR))/report_wait_$(2).log || tail -3 $(abspath $(PROOF_DIR))/report_wait_$(2).log; false)

.PHONY: proof-report-wait
proof-report-wait:
	mkdir -p $(PROOF_DIR)
	$(call report_wait_proof,$(ECO3_SRC)/rtl,$(ECO3))
	$(call report_wait_proof,$(V2_SRC)/rtl,$(V2))
	grep -E 'summary: successful|DONE' $(foreach release,$(ECO3) $(V2),$(PROOF_DIR)/report_wait_$(release).log)

# checks after placement
FLOW_CHECK_DB ?= $(RESULTS)/3_place.odb
FLOW_CHECK_MODES ?= func $(SDC) $(foreach mode,shift capture,$(if $(wildcard constraints/$(mode).sdc),$(mode) $(ROOT)/constraints/$(mode).sdc))
FLOW_CHECK_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,1P 2P,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(size)_256x32_c2_bm_bist_slow_1p08V_125C.lib)

flow-checks:
	LAYOUT_DB=$(FLOW_CHECK_DB) CHECK_MODES="$(FLOW_CHECK_MODES)" LIB_FILES="$(FLOW_CHECK_LIBS)" \
	  $(LAYOUT_EXE) -threads 4 -exit flow/checks.tcl > $(BUILD)/flow_checks.log 2>&1 \
	  || (grep -E 'FLW-00[56][0-9]|Error' $(BUILD)/flow_checks.log; false)
	grep -E 'FLW-00[56][0-9]' $(BUILD)/flow_checks.log

# exception report
# Each mode's port values are the specification's, and the report's proofs rest on them. The
# layout flow's reading of the functional SDC is reported as mode layout.
EXCEPTIONS ?= $(ROOT)/build/exceptions
MODE_PORTS_func := test_mode=0 scan_en=0
MODE_PORTS_shift := test_mode=1 scan_en=1
MODE_PORTS_capture := test_mode=1 scan_en=0
exception_report = env $(3) MODE_NAME=$(1) MODE_SDC=$(2) MODE_PORTS="$(MODE_PORTS_$(1))" \
  SYNCHRONOUS_CLOCKS="clk_core clk_cfg" LAYOUT_DB=$(RESULTS)/6_final.odb LIB_FILES="$(SLOW_LIBS)" \
  REPORT_FILE=$(EXCEPTIONS)/$(1).txt $(LAYOUT_EXE) -threads 4 -exit flow/exception_report.tcl \
  > $(EXCEPTIONS)/$(1).log 2>&1 || { tail -3 $(EXCEPTIONS)/$(1).log; exit 1; };

.PHONY: exceptions
exceptions:
	mkdir -p $(EXCEPTIONS)
	$(foreach mode,func shift capture,$(call exception_report,$(mode),$(ROOT)/constraints/$(mode).sdc,SIGNOFF_MODE=$(mode))) \
	$(call exception_report,layout,$(SDC),)
	tail -n 2 $(EXCEPTIONS)/*.txt

# continuous integration of the implementation flow
# The stock flow is told that its netlist is up to date, so the variant's layout is removed
# first, or an old placement would outlive a new netlist.
ci-flow:
	$(MAKE) --no-print-directory synth
	rm -rf $(LAYOUT)/*/ihp-sg13g2/cayenne/$(VARIANT)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv-layout
	signoff run signoff/cayenne.toml -j 4 --early $(BUILD)/placed.def --out build/signoff/early
	$(MAKE) --no-print-directory check-floorplan

# the test command: model, bench, mutants and coverage, the patched copy's bench, then the flow
# through placement
ci:
	python3 model/test_model.py
	signoff run signoff/cayenne.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/cayenne_eco1.toml --only lock,design,bench --out build/signoff/ci-$(ECO)
	signoff run signoff/cayenne_eco2.toml --only lock,design --out build/signoff/ci-$(ECO2)
	$(MAKE) --no-print-directory eco3-src
	signoff run signoff/cayenne_eco3.toml --only lock,design,bench --out build/signoff/ci-$(ECO3)
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-v2
	$(MAKE) --no-print-directory ci-v3
	$(MAKE) --no-print-directory ci-v31
	$(MAKE) --no-print-directory ref-fanin ref-fanin-fails REF_FANIN_NETLIST=$(V31_BUILD)/synth/cayenne.v \
	  REF_FANIN_FAILS_NETLIST=$(V3_NETLIST)

# every bench run in the four-state simulator
bench-sim:
	tb/bench.sh files
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	  echo "$$plusargs"; \
	  $(BENCH_SIM) --seed 1 $$plusargs +period_ns=7.299 > build/bench/sim.log 2>&1 || { tail -5 build/bench/sim.log; exit 1; }; \
	  tail -1 build/bench/sim.log | grep -q 'BENCH PASS' || { tail -5 build/bench/sim.log; exit 1; }; \
	done

pictures: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/placed.def LAYOUT_IMAGE=$(BUILD)/placed.png $(VIEWER_EXE) -exit flow/picture.tcl

# own checks on a netlist and layout, the final ones by default
CHECK_NETLIST ?= $(BUILD)/final/cayenne.v
CHECK_DEF ?= $(BUILD)/final/cayenne.def
CHECK_OUT ?= $(ROOT)/build/checks
CHECK_SEED ?= 1
SIM_CHECK = --seed $(CHECK_SEED) --netlist $(CHECK_NETLIST) --simulate '$(SIMULATE)' --models $(SIM_MODELS)
# spare cells that an ECO has given a function, one a line; the checks hold them to the rules of
# released cells
CHECK_USED ?=
USED_CHECK = $(if $(CHECK_USED),--used $(CHECK_USED))

placed-netlist: $(BUILD)/placed.def
	mkdir -p $(CHECK_OUT)
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_NETLIST=$(CHECK_OUT)/placed.v $(LAYOUT_EXE) -exit flow/write_netlist.tcl

scan-shift:
	python3 scripts/scan_shift.py $(SIM_CHECK) --def $(CHECK_DEF) --out $(CHECK_OUT)/scan $(USED_CHECK)

reset-sim:
	python3 scripts/reset_sim.py $(SIM_CHECK) --out $(CHECK_OUT)/reset $(USED_CHECK)

# OCC_CORE_PERIOD gives a speed grade's clk_core period to the OCC testbench
OCC_CORE_PERIOD ?=
OCC_PERIOD_CHECK = $(if $(OCC_CORE_PERIOD),--core-period $(OCC_CORE_PERIOD))

occ-check:
	python3 scripts/occ_check.py $(SIM_CHECK) --out $(CHECK_OUT)/occ $(USED_CHECK) $(OCC_PERIOD_CHECK)

# the OCC check must fail on a copy of the netlist whose sequencer clock gate has its SCE pin open
occ-check-fails:
	mkdir -p $(CHECK_OUT)/occ
	sed '/ \\u_core\.u_seq\.u_gate\.u_icg /,/;/ s/\.SCE([^)]*)/.SCE()/' $(CHECK_NETLIST) > $(CHECK_OUT)/occ/doctored.v
	! python3 scripts/occ_check.py --seed $(CHECK_SEED) --netlist $(CHECK_OUT)/occ/doctored.v --simulate '$(SIMULATE)' \
	  --models $(SIM_MODELS) --out $(CHECK_OUT)/occ/doctored $(OCC_PERIOD_CHECK) > $(CHECK_OUT)/occ/doctored.log
	grep -e 'miss u_core.u_seq.u_gate.u_icg ' -e 'own-occ FAIL u_core.u_seq.u_gate.u_icg ' $(CHECK_OUT)/occ/doctored.log

CHECK_LAYOUT ?= $(CHECK_DEF)
CHECK_SPEF ?=
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

CHECK_CONSTRAINTS ?= constraints

clock-skew:
	python3 scripts/clock_skew.py --layout $(CHECK_LAYOUT) --spef '$(CHECK_SPEF)' --timer '$(TIMER)' \
	  --constraints $(CHECK_CONSTRAINTS) \
	  --libs $(SLOW_LIBS) --lefs $(LAYOUT_LEFS) --rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  --rules $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules --out $(CHECK_OUT)/clock $(USED_CHECK)

own-checks: scan-shift reset-sim occ-check clock-skew check-floorplan

# ECO 1: the RESULT register
# The patches in eco/ are applied to copies of the released sources, which stay as released. The
# patched RTL is synthesized, and the changed registers' cones are brought into release 1.0's
# final database, which make rebuilds first.
ECO := eco1
ECO_BUILD := $(ROOT)/build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_LIST := $(ECO_BUILD)/rtl.f
ECO_NETLIST := $(ECO_BUILD)/synth/cayenne.v
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/ihp-sg13g2/cayenne/$(ECO)
ECO_REPORTS := $(ECO_LAYOUT)/reports/ihp-sg13g2/cayenne/$(ECO)
ECO_FINAL := $(ECO_BUILD)/final
LAYOUT_LEF_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

.PHONY: eco-src eco-synth eco-cones eco-final eco-checks eco-clock-skew

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json --copy build/$(ECO)/src
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/tests/gen_cases.py
	python3 -c 'import json; print("\n".join("$(ROOT)/" + f for f in json.load(open("$(ECO_SRC)/design.json"))["files"]))' \
	  > $(ECO_RTL_LIST)

eco-synth: eco-src
	mkdir -p $(dir $(ECO_NETLIST))
	$(call synthesize,$(TOP),$(ECO_NETLIST),$(SDC),$(ECO_RTL_LIST),$(TAPS)) > $(dir $(ECO_NETLIST))synth.log 2>&1 \
	  || (tail -20 $(dir $(ECO_NETLIST))synth.log; false)
	grep -E 'FLOW-04|PROOF' $(dir $(ECO_NETLIST))synth.log

# released registers whose logic the patch changes: the read data bits that RESULT and the new ID
# reach, and the read error bit
ECO_REGISTERS := $(foreach bit,0 1 2 3 4 8 9 10 11,u_cfg.axi_rdata[$(bit)]) u_cfg.axi_rresp[1] u_cfg.axi_bresp[1]

eco-cones: eco-synth
	mkdir -p $(ECO_RESULTS)
	python3 scripts/eco_cones.py --released $(NETLIST) --patched $(ECO_NETLIST) --layout $(RESULTS)/6_final.v \
	  --lef $(LAYOUT_LEF_FILES) \
	  --registers $(ECO_REGISTERS) --tcl $(ECO_RESULTS)/eco_patch.tcl --report $(ECO_RESULTS)/eco_cones.json

eco_layout = $(call layout,$(ECO_LAYOUT),$(ECO),$(ECO_NETLIST),$(SDC))

# the patch placed and routed, proven equal to the patched netlist, then the final database
eco-final: final eco-cones
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_routed.*
	ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl \
	  $(eco_layout) run RUN_SCRIPT=$(ROOT)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch
	$(call prove_layout,$(ECO_BUILD)/equiv/patched,$(ECO_NETLIST),$(ECO_RESULTS)/eco_routed.v)
	ECO_REPORT=$(ECO_REPORTS)/eco_patch.txt \
	  $(eco_layout) run RUN_SCRIPT=$(ROOT)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=eco_finish
	$(eco_layout) do-6_report do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/cayenne.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/cayenne.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/cayenne.gds
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL)/cayenne.def LAYOUT_IMAGE=$(ECO_FINAL)/cayenne.png \
	  $(VIEWER_EXE) -exit flow/picture.tcl

# the frozen table of the ECO's sign-off, from its patch report
.PHONY: eco-frozen
eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_REPORTS)/eco_patch.txt --start build/cayenne/final/cayenne.def \
	  --out signoff/cayenne_eco1.frozen.toml

# own checks on the ECO's final netlist and layout
ECO_CHECKS := CHECK_NETLIST=$(ECO_FINAL)/cayenne.v CHECK_DEF=$(ECO_FINAL)/cayenne.def CHECK_OUT=$(ECO_BUILD)/checks
ECO_SPEF ?=

eco-checks:
	$(MAKE) --no-print-directory scan-shift reset-sim occ-check $(ECO_CHECKS)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(ECO_FINAL)/cayenne.def NETLIST=$(ECO_NETLIST)

eco-clock-skew:
	$(MAKE) --no-print-directory clock-skew $(ECO_CHECKS) CHECK_SPEF=$(ECO_SPEF)

# hand-off views
# Every view is taken from the final database. The netlist check compares with the database that
# the LVS of a whole sign-off run passed, so views follow that run.
VIEWS ?= $(ROOT)/build/views
VIEWS_WORK ?= $(ROOT)/build/views-work
SIGNOFF_RUN ?= $(ROOT)/build/signoff/full
VIEW_SOURCE := $(RESULTS)/6_final
VIEW_NETLISTS := $(VIEWS)/verilog/cayenne.v $(VIEWS)/verilog/cayenne.pg.v
VIEW_SPEFS := $(VIEWS)/spef/cayenne_slow.spef $(VIEWS)/spef/cayenne_fast.spef
VIEW_SDCS := $(foreach mode,func shift capture,$(VIEWS)/sdc/cayenne_$(mode).sdc)
VIEW_BLOCKED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEW_FREE_LAYERS := TopMetal2
FAST_VIEW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
run_view = $(1) > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -5 $(VIEWS_WORK)/$(2).log; rm -f $(3); exit 1; }

.PHONY: views view-files views-gds views-lef views-netlist views-spef views-sdc views-spares check-views equiv-views

# The views are release 3.1's, from its final database; RELEASE=3.0, 2.0, 1.3, 1.2, 1.1 or 1.0 takes
# an earlier release's, whose sign-off run SIGNOFF_RUN names. The constraints of releases 3.0 and 3.1 are those of
# the 160 MHz grade.
RELEASE ?= 3.1
VIEW_RELEASE_1.0 =
VIEW_RELEASE_1.1 = RESULTS=$(ECO_RESULTS) FINAL=$(ECO_FINAL) NETLIST=$(ECO_NETLIST) RTL_LIST=$(ECO_RTL_LIST)
VIEW_RELEASE_1.2 = RESULTS=$(ECO2_RESULTS) FINAL=$(ECO2_FINAL) NETLIST=$(ECO_NETLIST) RTL_LIST=$(ECO_RTL_LIST)
VIEW_RELEASE_1.3 = RESULTS=$(ECO3_RESULTS) FINAL=$(ECO3_FINAL) NETLIST=$(ECO3_NETLIST) RTL_LIST=$(ECO3_RTL_LIST) \
  VIEW_REGISTERS=$(ECO3_RESULTS)/eco3_registers.txt VIEW_SPARES_USED=$(ECO3_FINAL)/spares_used.txt
VIEW_RELEASE_2.0 = RESULTS=$(V2_RESULTS) FINAL=$(V2_FINAL) NETLIST=$(V2_NETLIST) RTL_LIST=$(V2_RTL_LIST) VIEW_GATED=1
VIEW_RELEASE_3.0 = RESULTS=$(V3_RESULTS) FINAL=$(V3_FINAL) NETLIST=$(V3_NETLIST) RTL_LIST=$(V3_RTL_LIST) VIEW_GATED=1 \
  VIEW_CONSTRAINTS=$(ROOT)/constraints/grade160
VIEW_RELEASE_3.1 = RESULTS=$(V31_BUILD)/layout/results/ihp-sg13g2/cayenne/$(V31) FINAL=$(V31_BUILD)/final \
  NETLIST=$(V31_BUILD)/synth/cayenne.v RTL_LIST=$(V31_BUILD)/rtl.f VIEW_GATED=1 VIEW_CONSTRAINTS=$(ROOT)/constraints/grade160
VIEW_CONSTRAINTS ?= $(ROOT)/constraints
VIEW_RELEASE ?= $(VIEW_RELEASE_$(RELEASE))

views:
	$(MAKE) --no-print-directory view-files $(VIEW_RELEASE)

view-files: views-gds views-lef views-netlist views-spef views-sdc views-liberty $(if $(filter 1.2 1.3 2.0 3.0 3.1,$(RELEASE)),views-spares)
	$(MAKE) --no-print-directory check-views

views-gds: $(VIEWS)/gds/cayenne.gds

# the place of every spare and tie cell, for a fix in the metal layers
views-spares:
	python3 scripts/spare_plan.py spares --def $(FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --csv $(VIEWS)/spares/cayenne_spares.csv \
	  $(if $(VIEW_SPARES_USED),--used $(VIEW_SPARES_USED))
views-lef: $(VIEWS)/lef/cayenne.lef
views-netlist: $(VIEW_NETLISTS)
views-spef: $(VIEW_SPEFS)

views-sdc: $(VIEW_SDCS)
	mkdir -p $(VIEWS)/sdc/source
	cp -r constraints/. $(VIEWS)/sdc/source/

$(VIEWS)/gds/cayenne.gds: $(VIEW_SOURCE).gds
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/lef/cayenne.lef: $(VIEW_SOURCE).odb flow/view_lef.tcl
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(call run_view,LAYOUT_DB=$< ABSTRACT_LEF=$(VIEWS_WORK)/abstract.lef VIEW_LEF=$@ \
	  BLOCKED_LAYERS="$(VIEW_BLOCKED_LAYERS)" $(LAYOUT_EXE) -threads 4 -exit flow/view_lef.tcl,lef,$@)

$(VIEW_NETLISTS) &: $(VIEW_SOURCE).odb flow/view_netlist.tcl
	mkdir -p $(VIEWS)/verilog $(VIEWS_WORK)
	$(call run_view,LAYOUT_DB=$< TIMING_NETLIST=$(word 1,$(VIEW_NETLISTS)) SUPPLY_NETLIST=$(word 2,$(VIEW_NETLISTS)) \
	  $(LAYOUT_EXE) -threads 4 -exit flow/view_netlist.tcl,netlist,$(VIEW_NETLISTS))

# The kit's extraction rules are nominal. As at sign-off, the slow corner takes 1.12 times the
# extracted capacitance and the fast corner 0.88 times, and resistance stays as extracted. Each
# corner has a session of its own, because in one session the second corner came out at the
# ratio of the two scales.
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88

$(VIEW_SPEFS): $(VIEWS)/spef/cayenne_%.spef: $(VIEW_SOURCE).def flow/view_spef.tcl
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(call run_view,LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$< RC_SCALE=$(RC_SCALE_$*) VIEW_SPEF=$@ \
	  RC_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(EXTRACT_EXE) -threads 4 -exit flow/view_spef.tcl,spef_$*,$@)

$(VIEW_SDCS): $(VIEWS)/sdc/cayenne_%.sdc: $(VIEW_CONSTRAINTS)/%.sdc $(wildcard constraints/*.tcl) $(VIEW_SOURCE).odb \
  $(VIEW_SPEFS) flow/view_sdc.tcl
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(call run_view,SIGNOFF_MODE=$* MODE_SDC=$< LAYOUT_DB=$(VIEW_SOURCE).odb \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_VIEW_LIBS)" SLOW_SPEF=$(word 1,$(VIEW_SPEFS)) \
	  FAST_SPEF=$(word 2,$(VIEW_SPEFS)) VIEW_SDC=$@ $(LAYOUT_EXE) -threads 4 -exit flow/view_sdc.tcl,sdc_$*,$@)

check-views:
	python3 scripts/check_lef.py --lef $(VIEWS)/lef/cayenne.lef --def $(FINAL)/cayenne.def \
	  --netlist $(word 1,$(VIEW_NETLISTS)) --lefs $(LAYOUT_LEFS) --blocked $(VIEW_BLOCKED_LAYERS) \
	  --free $(VIEW_FREE_LAYERS) --timer '$(TIMER)' --script flow/view_read_lef.tcl --out $(VIEWS_WORK)/lef
	python3 scripts/check_sdc.py $(VIEW_SDCS)
	python3 scripts/check_lvs_netlist.py --netlist $(word 2,$(VIEW_NETLISTS)) --run $(SIGNOFF_RUN) \
	  --def $(FINAL)/cayenne.def --gds $(VIEWS)/gds/cayenne.gds
	$(MAKE) --no-print-directory check-liberty
	$(MAKE) --no-print-directory equiv-views

# The netlist with supplies is proven against the synthesized one, and that against the source.
# The proof reads no supply pins, so a copy without them and without the fill is proven.
equiv-views:
	mkdir -p $(VIEWS_WORK)/equiv
	$(call run_view,LEF_FILES="$(LAYOUT_LEFS)" SUPPLY_NETLIST=$(word 2,$(VIEW_NETLISTS)) TOP=$(TOP) \
	  LOGIC_NETLIST=$(VIEWS_WORK)/equiv/logic.v $(LAYOUT_EXE) -threads 1 -exit flow/view_logic.tcl,equiv/logic,)
	$(if $(VIEW_GATED),$(call prove_gated,$(VIEWS_WORK)/equiv/rtl,$(NETLIST),$(RTL_LIST),$(TAPS)),$(call prove_rtl,$(VIEWS_WORK)/equiv/rtl,$(NETLIST),$(dir $(NETLIST))stages,$(RTL_LIST),$(TAPS)))
	$(if $(VIEW_REGISTERS),$(call prove_spares,$(VIEWS_WORK)/equiv/layout,$(NETLIST),$(VIEWS_WORK)/equiv/logic.v,$(VIEW_REGISTERS)),$(call prove_layout,$(VIEWS_WORK)/equiv/layout,$(NETLIST),$(VIEWS_WORK)/equiv/logic.v))

# timing models
# Each mode and corner is written in a session of its own, because with both corners loaded the
# fast model would get the slow delays.
LIBERTY_DIR ?= $(VIEWS)/lib
LIBERTY_WORK ?= $(ROOT)/build/views-lib-work
LIBERTY_SPEF = $(VIEWS)/spef/cayenne_$(1).spef
LIBERTY_LIBS_slow = $(SLOW_LIBS)
LIBERTY_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
LIBERTY_slow := $(foreach mode,func shift capture,$(LIBERTY_DIR)/cayenne_$(mode)_slow.lib)
LIBERTY_fast := $(foreach mode,func shift capture,$(LIBERTY_DIR)/cayenne_$(mode)_fast.lib)
liberty_view = mkdir -p $(LIBERTY_DIR) $(LIBERTY_WORK) && \
  VIEW_MODE=$(1) VIEW_SDC=$(VIEW_CONSTRAINTS)/$(1).sdc LIB_FILES="$(LIBERTY_LIBS_$(2))" \
  LAYOUT_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(call LIBERTY_SPEF,$(2)) VIEW_LIB=$@ \
  $(LAYOUT_EXE) -threads 1 -exit flow/view_liberty.tcl > $(LIBERTY_WORK)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(LIBERTY_WORK)/$(1)_$(2).log; rm -f $@; exit 1; }

.PHONY: views-liberty check-liberty

views-liberty: $(LIBERTY_slow) $(LIBERTY_fast)

$(LIBERTY_slow): $(LIBERTY_DIR)/cayenne_%_slow.lib: $(RESULTS)/6_final.odb $(call LIBERTY_SPEF,slow) \
  $(wildcard constraints/*) flow/view_liberty.tcl
	$(call liberty_view,$*,slow)

$(LIBERTY_fast): $(LIBERTY_DIR)/cayenne_%_fast.lib: $(RESULTS)/6_final.odb $(call LIBERTY_SPEF,fast) \
  $(wildcard constraints/*) flow/view_liberty.tcl
	$(call liberty_view,$*,fast)

LIBERTY_CHECKED ?= $(LIBERTY_DIR)

check-liberty:
	python3 scripts/check_liberty.py --views $(LIBERTY_CHECKED) --layout $(RESULTS)/6_final.odb \
	  --netlist $(RESULTS)/6_final.v --slow-libs $(LIBERTY_LIBS_slow) --fast-libs $(LIBERTY_LIBS_fast) \
	  --slow-spef $(call LIBERTY_SPEF,slow) --fast-spef $(call LIBERTY_SPEF,fast) --timer '$(TIMER)' \
	  --constraints $(VIEW_CONSTRAINTS) --shared-constraints $(ROOT)/constraints --out $(LIBERTY_WORK)/check

# integration notes
PIN_LEF ?= $(VIEWS)/lef/cayenne.lef

.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(PIN_LEF) --out doc/pins.inc

clean:
	rm -rf $(BUILD)

# Decap trial: release 1.1's final database with its fillers replaced by decap cells where they fit,
# streamed, and the sign-off command's DRC on that GDS. Run decap-trial found no violation, and a
# failing DRC stops make.
PYTHON_EXE ?= python3
TRIAL := decap-trial
TRIAL_BUILD := $(ROOT)/build/$(TRIAL)
TRIAL_RESULTS := $(TRIAL_BUILD)/layout/results/ihp-sg13g2/cayenne/$(TRIAL)
trial_layout = $(call layout,$(TRIAL_BUILD)/layout,$(TRIAL),$(ECO_NETLIST),$(SDC))

.PHONY: decap-trial
decap-trial:
	mkdir -p $(TRIAL_RESULTS) $(TRIAL_BUILD)/final $(TRIAL_BUILD)/synth
	cp $(ECO_RESULTS)/6_final.odb $(TRIAL_RESULTS)/trial_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/trial_start.sdc
	rm -f $(TRIAL_RESULTS)/6_*
	$(trial_layout) run RUN_SCRIPT=$(ROOT)/flow/decap_trial.tcl RUN_LOG_NAME_STEM=decap_trial
	$(trial_layout) do-6_report do-gds
	cp $(TRIAL_RESULTS)/6_final.def $(TRIAL_BUILD)/final/cayenne.def
	cp $(TRIAL_RESULTS)/6_final.gds $(TRIAL_BUILD)/final/cayenne.gds
	cp $(ECO_NETLIST) $(TRIAL_BUILD)/synth/cayenne.v
	python3 scripts/eco_map.py --def $(TRIAL_BUILD)/final/cayenne.def --lef $(LAYOUT_LEFS) --out $(TRIAL_BUILD)/final/cayenne.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TRIAL_BUILD)/final/cayenne.def LAYOUT_IMAGE=$(TRIAL_BUILD)/final/detail.png \
	  LAYOUT_VIEW=cells LAYOUT_RESOLUTION=0.05 LAYOUT_AREA="600 300 660 330" $(VIEWER_EXE) -exit flow/picture.tcl
	for gds in $(ECO_FINAL)/cayenne.gds $(TRIAL_BUILD)/final/cayenne.gds; do \
	  echo $$gds; $(PYTHON_EXE) scripts/layer_density.py $$gds || exit 1; \
	done
	signoff run signoff/cayenne_eco1.toml --only drc -D build=build/$(TRIAL) -j 4 --out $(TRIAL_BUILD)/drc \
	  > $(TRIAL_BUILD)/drc.log 2>&1 || { tail -5 $(TRIAL_BUILD)/drc.log; exit 1; }
	tail -4 $(TRIAL_BUILD)/drc.log

# ECO 2: decap and spare cells in the base layers of release 1.1
# The ECO starts from release 1.1's final database, which make eco-final builds (make signoff runs
# both in turn), and changes no function: the patched routed netlist is proven equal to release
# 1.1's.
ECO2 := eco2
ECO2_BUILD := $(ROOT)/build/$(ECO2)
ECO2_LAYOUT := $(ECO2_BUILD)/layout
ECO2_RESULTS := $(ECO2_LAYOUT)/results/ihp-sg13g2/cayenne/$(ECO2)
ECO2_REPORTS := $(ECO2_LAYOUT)/reports/ihp-sg13g2/cayenne/$(ECO2)
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_PLAN := $(ECO2_RESULTS)/spare_plan
eco2_layout = $(call layout,$(ECO2_LAYOUT),$(ECO2),$(ECO_NETLIST),$(SDC))

# Every register lies within this Manhattan distance (um) of a spare flop.
SPARE_REACH := 150
# Spare cells are placed in rows within this distance (nm) of their group's point, as near to it as
# a free gap allows.
SPARE_WINDOW := 60000
# A new cell must not overlap the routed Metal1 of another net. The decap trial put 186 decap cells
# within the 180 nm of rule M1.b of such Metal1, and none broke a rule, so no spacing is added.
METAL1_SPACING := 0

.PHONY: eco2-plan eco2-final eco2-checks eco2-clock-skew eco2-reach eco2-figures eco2-frozen eco2-decoupling eco2-reach-fails \
  eco2-ties eco2-ties-fails eco2-room

eco2-plan:
	mkdir -p $(ECO2_RESULTS)
	python3 scripts/spare_plan.py plan --def $(ECO_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --reach $(SPARE_REACH) \
	  --out $(ECO2_PLAN).json --tcl $(ECO2_PLAN).tcl

# spare groups and decap cells placed, the tie nets routed, the result proven equal to release
# 1.1's netlist, then the final database
eco2-final: eco2-plan
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco2_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/eco2_start.sdc
	rm -f $(ECO2_RESULTS)/6_* $(ECO2_RESULTS)/eco2_routed.*
	SPARE_PLAN=$(ECO2_PLAN).tcl SPARE_WINDOW=$(SPARE_WINDOW) METAL1_SPACING=$(METAL1_SPACING) \
	  $(eco2_layout) run RUN_SCRIPT=$(ROOT)/flow/eco2_patch.tcl RUN_LOG_NAME_STEM=eco2_patch
	$(call prove_layouts,$(ECO2_BUILD)/equiv/patched,$(ECO_FINAL)/cayenne.v,$(ECO2_RESULTS)/eco2_routed.v)
	ECO_REPORT=$(ECO2_REPORTS)/eco2_patch.txt \
	  $(eco2_layout) run RUN_SCRIPT=$(ROOT)/flow/eco2_finish.tcl RUN_LOG_NAME_STEM=eco2_finish
	$(eco2_layout) do-6_report do-gds
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/cayenne.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/cayenne.v
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/cayenne.gds
	python3 scripts/eco_map.py --def $(ECO2_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --out $(ECO2_FINAL)/cayenne.png

# the frozen table of ECO 2's sign-off, from its patch report
eco2-frozen:
	python3 scripts/eco_frozen.py $(ECO2_REPORTS)/eco2_patch.txt --start build/eco1/final/cayenne.def \
	  --out signoff/cayenne_eco2.frozen.toml --command "make eco2-frozen" \
	  --keep ports,pins,pin_order,outline,placement,clock_tree,netlist --added all \
	  --reason "the spare and tie cells that the ECO adds: netlist counts each as a new cell, and clock_tree counts the spare flops and clock gates as added although their clock pins are tied low"

# own checks and figures on ECO 2's final netlist and layout
ECO2_CHECKS := CHECK_NETLIST=$(ECO2_FINAL)/cayenne.v CHECK_DEF=$(ECO2_FINAL)/cayenne.def CHECK_OUT=$(ECO2_BUILD)/checks
ECO2_SPEF ?=

eco2-reach:
	python3 scripts/spare_plan.py reach --def $(ECO2_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --reach $(SPARE_REACH) \
	  --json $(ECO2_BUILD)/checks/reach.json

# the reach check must fail on release 1.1, which has no spare flop, and on release 1.2 with a limit
# below its farthest register
eco2-reach-fails:
	! python3 scripts/spare_plan.py reach --def $(ECO_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --reach $(SPARE_REACH) \
	  > $(ECO2_BUILD)/checks/reach_release_1.1.log
	grep 'reach FAIL' $(ECO2_BUILD)/checks/reach_release_1.1.log
	! python3 scripts/spare_plan.py reach --def $(ECO2_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --reach 140 \
	  > $(ECO2_BUILD)/checks/reach_140.log
	grep -h -e 'largest' -e 'reach FAIL' $(ECO2_BUILD)/checks/reach_140.log

# every spare input on its own tie-low net and every output open, and the check must fail on a copy
# with one spare input left open and one tie cell made a tie-high
eco2-ties:
	python3 scripts/spare_plan.py ties --netlist $(ECO2_FINAL)/cayenne.v --lef $(LAYOUT_LEFS)

eco2-ties-fails:
	sed -e 's/(\.A(spare_g00_nand2_1_0_tie),/(.A(),/' \
	  -e 's/sg13g2_tielo spare_g05_tie_inv_1_0 (\.L_LO(/sg13g2_tiehi spare_g05_tie_inv_1_0 (.L_HI(/' \
	  $(ECO2_FINAL)/cayenne.v > $(ECO2_BUILD)/checks/ties_doctored.v
	! python3 scripts/spare_plan.py ties --netlist $(ECO2_BUILD)/checks/ties_doctored.v --lef $(LAYOUT_LEFS) \
	  > $(ECO2_BUILD)/checks/ties_doctored.log
	grep 'spare_g00_nand2_1_0/A is on nothing' $(ECO2_BUILD)/checks/ties_doctored.log
	grep 'spare_g05_inv_1_0 has no' $(ECO2_BUILD)/checks/ties_doctored.log

# The decoupling need, from release 1.1's sign-off run and final layout; one clk_core cycle's charge
# may lower the supply by this percentage.
DECAP_DROOP := 10

eco2-decoupling:
	python3 scripts/spare_plan.py decoupling --report build/signoff/$(ECO)/report.json --netlist $(ECO_FINAL)/cayenne.v \
	  --lib $(SLOW_LIBS) --def $(ECO_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --droop $(DECAP_DROOP) \
	  --json $(ECO2_BUILD)/checks/decoupling.json

# a scan flop of a later ECO finds room in release 1.2, where decap cells hold every free site
eco2-room:
	LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb $(LAYOUT_EXE) -threads 1 -exit flow/eco2_room.tcl \
	  > $(ECO2_BUILD)/checks/room.log 2>&1 || { tail -5 $(ECO2_BUILD)/checks/room.log; exit 1; }
	grep FLW-0107 $(ECO2_BUILD)/checks/room.log

eco2-figures:
	python3 scripts/spare_plan.py figures --def $(ECO2_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) \
	  --start $(ECO_FINAL)/cayenne.def --json $(ECO2_BUILD)/checks/figures.json
	$(PYTHON_EXE) scripts/layer_density.py $(ECO2_FINAL)/cayenne.gds

eco2-checks:
	mkdir -p $(ECO2_BUILD)/checks
	$(MAKE) --no-print-directory scan-shift reset-sim occ-check $(ECO2_CHECKS)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(ECO2_FINAL)/cayenne.def NETLIST=$(ECO_NETLIST)
	$(MAKE) --no-print-directory eco2-reach eco2-reach-fails eco2-ties eco2-ties-fails eco2-room eco2-figures \
	  eco2-decoupling

eco2-clock-skew:
	$(MAKE) --no-print-directory clock-skew $(ECO2_CHECKS) CHECK_SPEF=$(ECO2_SPEF)

# ECO 3: a functional change made in the metal layers of release 1.2, from its spare cells
# The second patch set in eco/eco3/ is applied after ECO 1's to a copy of the released sources.
# The patched RTL is synthesized for the equivalence proof only; the layout's change is the
# connection list in flow/eco3_connections.tcl, on release 1.2's final database.
ECO3 := eco3
ECO3_BUILD := $(ROOT)/build/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL_LIST := $(ECO3_BUILD)/rtl.f
ECO3_NETLIST := $(ECO3_BUILD)/synth/cayenne.v

.PHONY: eco3-src eco3-synth

# The copy is built beside its place and moved in at the end, so that a run reading it never
# sees it half made.
eco3-src:
	rm -rf $(ECO3_SRC).new
	mkdir -p $(ECO3_SRC).new
	cp -r rtl model tb tests design.json $(ECO3_SRC).new/
	for patch in $(ECO_PATCHES) $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC).new < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO3_SRC).new/design.json --copy build/$(ECO3)/src
	python3 $(ECO3_SRC).new/model/test_model.py
	python3 $(ECO3_SRC).new/tests/gen_cases.py
	rm -rf $(ECO3_SRC)
	mv $(ECO3_SRC).new $(ECO3_SRC)
	python3 -c 'import json; print("\n".join("$(ROOT)/" + f for f in json.load(open("$(ECO3_SRC)/design.json"))["files"]))' \
	  > $(ECO3_RTL_LIST)

eco3-synth: eco3-src
	mkdir -p $(dir $(ECO3_NETLIST))
	$(call synthesize,$(TOP),$(ECO3_NETLIST),$(SDC),$(ECO3_RTL_LIST),$(TAPS)) > $(dir $(ECO3_NETLIST))synth.log 2>&1 \
	  || (tail -20 $(dir $(ECO3_NETLIST))synth.log; false)
	grep -E 'FLOW-04|PROOF' $(dir $(ECO3_NETLIST))synth.log

ECO3_LAYOUT := $(ECO3_BUILD)/layout
ECO3_RESULTS := $(ECO3_LAYOUT)/results/ihp-sg13g2/cayenne/$(ECO3)
ECO3_REPORTS := $(ECO3_LAYOUT)/reports/ihp-sg13g2/cayenne/$(ECO3)
ECO3_FINAL := $(ECO3_BUILD)/final
ECO3_WORK := $(ECO3_BUILD)/route
eco3_layout = $(call layout,$(ECO3_LAYOUT),$(ECO3),$(ECO3_NETLIST),$(SDC))

# The patch may use Metal1 to Metal4 and their vias; Metal5 and above are held.
ECO3_BOTTOM_LAYER := Metal1
ECO3_TOP_LAYER := Metal4

.PHONY: eco3-patch eco3-route eco3-final

# the connection list applied to release 1.2's final database, the touched nets unrouted
eco3-patch: eco3-synth
	mkdir -p $(ECO3_RESULTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/eco3_start.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/eco3_start.sdc
	rm -f $(ECO3_RESULTS)/6_* $(ECO3_RESULTS)/eco3_patched.* $(ECO3_RESULTS)/eco3_routed.*
	$(eco3_layout) run RUN_SCRIPT=$(ROOT)/flow/eco3_patch.tcl RUN_LOG_NAME_STEM=eco3_patch

# the touched nets routed in a scratch session with every other wire held, and spliced back
eco3-route:
	rm -rf $(ECO3_WORK)
	mkdir -p $(ECO3_WORK)
	LEF_FILES="$(LAYOUT_LEFS)" PATCHED_DEF=$(ECO3_RESULTS)/eco3_patched.def TOUCHED_NETS=$(ECO3_RESULTS)/eco3_touched.txt \
	  ECO_BOTTOM_LAYER=$(ECO3_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO3_TOP_LAYER) ECO_WORK=$(ECO3_WORK) \
	  ROUTED_DEF=$(ECO3_WORK)/routed.def CAYENNE_FLOW=$(ROOT)/flow \
	  $(LAYOUT_EXE) -threads 4 -exit flow/eco3_route.tcl > $(ECO3_WORK)/route.log 2>&1 \
	  || { tail -20 $(ECO3_WORK)/route.log; exit 1; }
	grep -E 'FLW-0126|violations|antenna' $(ECO3_WORK)/route.log | tail -8

# the patch proven equal to the patched RTL's netlist, routed, spliced, proven again from the routed
# database, then the final database
eco3-final: eco3-patch
	$(call prove_spares,$(ECO3_BUILD)/equiv/patched,$(ECO3_NETLIST),$(ECO3_RESULTS)/eco3_patched.v,$(ECO3_RESULTS)/eco3_registers.txt)
	$(MAKE) --no-print-directory eco3-route
	python3 scripts/def_splice.py --base $(ECO3_RESULTS)/eco3_patched.def --routed $(ECO3_WORK)/routed.def \
	  --nets $(ECO3_RESULTS)/eco3_touched.txt --out $(ECO3_RESULTS)/eco3_routed.def
	ROUTED_DEF=$(ECO3_RESULTS)/eco3_routed.def ECO_REPORT=$(ECO3_REPORTS)/eco3_patch.txt \
	  $(eco3_layout) run RUN_SCRIPT=$(ROOT)/flow/eco3_finish.tcl RUN_LOG_NAME_STEM=eco3_finish
	$(call prove_spares,$(ECO3_BUILD)/equiv/routed,$(ECO3_NETLIST),$(ECO3_RESULTS)/eco3_routed.v,$(ECO3_RESULTS)/eco3_registers.txt)
	$(eco3_layout) do-6_report do-gds
	mkdir -p $(ECO3_FINAL)
	cp $(ECO3_RESULTS)/6_final.def $(ECO3_FINAL)/cayenne.def
	cp $(ECO3_RESULTS)/6_final.v $(ECO3_FINAL)/cayenne.v
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3_FINAL)/cayenne.gds
	cp $(ECO3_RESULTS)/eco3_used.txt $(ECO3_FINAL)/spares_used.txt
	python3 scripts/eco_map.py --def $(ECO3_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --used $(ECO3_FINAL)/spares_used.txt \
	  --nets $(ECO3_RESULTS)/eco3_touched.txt --out $(ECO3_FINAL)/cayenne.png

# own checks on ECO 3's final netlist and layout
# The spares that the ECO used are listed in the final folder and held to the rules of released
# cells. The reach check counts the used spare flops as registers and not as spares.
ECO3_USED := $(ECO3_FINAL)/spares_used.txt
ECO3_CHECKS := CHECK_NETLIST=$(ECO3_FINAL)/cayenne.v CHECK_DEF=$(ECO3_FINAL)/cayenne.def CHECK_OUT=$(ECO3_BUILD)/checks \
  CHECK_USED=$(ECO3_USED)
ECO3_SPEF ?=

.PHONY: eco3-checks eco3-clock-skew eco3-reach eco3-reach-fails eco3-ties eco3-ties-fails

# The five used spare flops no longer count, so a register of a group that lost its flop reaches
# the next group's, about one lattice pitch (142 um) beyond the 150 um of release 1.2. The bound of
# release 1.3 is the sum. The 150 um of release 1.2 no longer holds, which eco3-reach-fails shows.
SPARE_REACH_1_3 := 292

eco3-reach:
	python3 scripts/spare_plan.py reach --def $(ECO3_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --reach $(SPARE_REACH_1_3) \
	  --used $(ECO3_USED) --json $(ECO3_BUILD)/checks/reach.json

eco3-reach-fails:
	! python3 scripts/spare_plan.py reach --def $(ECO3_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --reach $(SPARE_REACH) \
	  --used $(ECO3_USED) > $(ECO3_BUILD)/checks/reach_150.log
	grep -h -e 'largest' -e 'reach FAIL' $(ECO3_BUILD)/checks/reach_150.log

# the tie check must fail on a copy with a used spare's input put back on its tie net and an unused
# spare's input moved to a functional net
eco3-ties:
	python3 scripts/spare_plan.py ties --netlist $(ECO3_FINAL)/cayenne.v --lef $(LAYOUT_LEFS) --used $(ECO3_USED)

eco3-ties-fails:
	sed -e '/ spare_g21_inv_1_0 (/{n;s/\.A(eco1_eco1_34271_Y)/.A(spare_g21_inv_1_0_tie)/}' \
	  -e 's/(\.A(spare_g00_nand2_1_0_tie),/(.A(eco3_waited),/' \
	  $(ECO3_FINAL)/cayenne.v > $(ECO3_BUILD)/checks/ties_doctored.v
	! python3 scripts/spare_plan.py ties --netlist $(ECO3_BUILD)/checks/ties_doctored.v --lef $(LAYOUT_LEFS) \
	  --used $(ECO3_USED) > $(ECO3_BUILD)/checks/ties_doctored.log
	grep 'used spare spare_g21_inv_1_0/A is on spare_g21_inv_1_0_tie' $(ECO3_BUILD)/checks/ties_doctored.log
	grep 'spare_g00_nand2_1_0/A is on eco3_waited' $(ECO3_BUILD)/checks/ties_doctored.log

# the reach check comes last, so that a spare flop too far away leaves the others run
eco3-checks:
	mkdir -p $(ECO3_BUILD)/checks
	$(MAKE) --no-print-directory scan-shift reset-sim occ-check $(ECO3_CHECKS)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(ECO3_FINAL)/cayenne.def NETLIST=$(ECO3_NETLIST) \
	  CHECK_USED=$(ECO3_USED)
	$(MAKE) --no-print-directory eco3-ties eco3-ties-fails eco3-reach eco3-reach-fails eco3-masks eco3-masks-fails

eco3-clock-skew:
	$(MAKE) --no-print-directory clock-skew $(ECO3_CHECKS) CHECK_SPEF=$(ECO3_SPEF)

# slack of the patch's paths in every mode, slow corner for setup and fast for hold, on a sign-off
# run's parasitics
ECO3_PATHS := $(ECO3_BUILD)/checks/paths
ECO3_SIGNOFF_RUN ?= $(ROOT)/build/signoff/$(ECO3)
eco3_path_run = MARGIN_LIBS="$(3)" MARGIN_DB=$(ECO3_RESULTS)/6_final.odb \
  MARGIN_SPEF=$(ECO3_SIGNOFF_RUN)/parasitics/$(4).spef MARGIN_MODE=$(1) MARGIN_SDC=$(ROOT)/constraints/$(1).sdc \
  MARGIN_OUT=$(ECO3_PATHS)/$(1)_$(2).tsv $(TIMER) flow/eco3_paths.tcl > $(ECO3_PATHS)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(ECO3_PATHS)/$(1)_$(2).log; exit 1; };

.PHONY: eco3-paths
eco3-paths:
	mkdir -p $(ECO3_PATHS)
	$(foreach mode,func shift capture,$(call eco3_path_run,$(mode),slow,$(SLOW_LIBS),slow_1p08V_125C) \
	  $(call eco3_path_run,$(mode),fast,$(FAST_VIEW_LIBS),fast_1p32V_m40C))
	for file in $(ECO3_PATHS)/*.tsv; do echo $$(basename $$file .tsv); sort -t '	' -k2,2g $$file | head -3; done

# The mask list: release 1.2's and release 1.3's GDS compared layer by layer. Only Metal1 to Metal4
# and their vias may differ, and the comparison must fail on release 1.1 against release 1.2,
# whose base layers differ.
ECO3_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

.PHONY: eco3-masks eco3-masks-fails
eco3-masks:
	mkdir -p $(ECO3_BUILD)/checks
	$(PYTHON_EXE) scripts/mask_diff.py $(ECO2_FINAL)/cayenne.gds $(ECO3_FINAL)/cayenne.gds --may-differ $(ECO3_MASKS) \
	  --json $(ECO3_BUILD)/checks/masks.json > $(ECO3_BUILD)/checks/masks.log 2>&1 || { cat $(ECO3_BUILD)/checks/masks.log; exit 1; }
	grep -E 'DIFFERS|mask list' $(ECO3_BUILD)/checks/masks.log

eco3-masks-fails:
	mkdir -p $(ECO3_BUILD)/checks
	! $(PYTHON_EXE) scripts/mask_diff.py $(ECO_FINAL)/cayenne.gds $(ECO2_FINAL)/cayenne.gds --may-differ $(ECO3_MASKS) \
	  > $(ECO3_BUILD)/checks/masks_release_1.1.log 2>&1
	grep 'mask list FAIL' $(ECO3_BUILD)/checks/masks_release_1.1.log

# Release 2.0: release 1.3's function in a new layout for less power. Its RTL is release 1.3's
# patched copy with the power patch set of eco/v2 on top.
V2 := v2
V2_BUILD := $(ROOT)/build/$(V2)
V2_SRC := $(V2_BUILD)/src
V2_PATCHES := $(sort $(wildcard eco/v2/*.patch))
V2_RTL_LIST := $(V2_BUILD)/rtl.f

.PHONY: v2-src

# The bench reads its cases from release 1.3's copy (build/eco3/src), a path of ECO 3's bench
# patch, so that copy is made first where it is missing.
v2-src:
	test -d $(ECO3_SRC)/tests/cases || $(MAKE) --no-print-directory eco3-src
	rm -rf $(V2_SRC).new
	mkdir -p $(V2_SRC).new
	cp -r rtl model tb tests design.json $(V2_SRC).new/
	for patch in $(ECO_PATCHES) $(ECO3_PATCHES) $(V2_PATCHES); do patch -s -p1 -d $(V2_SRC).new < $$patch || exit 1; done
	python3 scripts/eco_design.py $(V2_SRC).new/design.json --copy build/$(V2)/src
	python3 $(V2_SRC).new/model/test_model.py
	python3 $(V2_SRC).new/tests/gen_cases.py
	rm -rf $(V2_SRC)
	mv $(V2_SRC).new $(V2_SRC)
	python3 -c 'import json; print("\n".join("$(ROOT)/" + f for f in json.load(open("$(V2_SRC)/design.json"))["files"]))' \
	  > $(V2_RTL_LIST)

# clock gates for the enable register banks, ahead of synthesis
# Synthesis infers no gate for a register whose asynchronous reset passes the test-mode bypass of
# its reset synchronizer, which is 1,280 of the 1,981 enable bits, so an open tool's clock gate
# pass stands in for that step. Words narrower than GATE_BANK_BITS keep their multiplexers.
GATE_BANK_BITS ?= 4
V2_GATED := $(V2_BUILD)/gates/cayenne.v
V2_NETLIST := $(V2_BUILD)/synth/cayenne.v

.PHONY: v2-gates v2-synth v2-equiv

$(V2_GATED): $(V2_RTL_LIST) flow/clock_gates.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	  GATE_BANK_BITS=$(GATE_BANK_BITS) RTL_LIST=$(V2_RTL_LIST) KERNEL_TAPS=$(TAPS) GATE_REPORT_DIR=$(dir $@) \
	  GATED_RTL=$@ yosys -q -l $(dir $@)gates.log -c flow/clock_gates.tcl
	grep -A1 'CLOCK_GATE pass' $(dir $@)gates.log | tail -1
	echo $@ > $(dir $@)gated.f

$(V2_RTL_LIST):
	$(MAKE) --no-print-directory v2-src

v2-gates: $(V2_GATED)

$(V2_NETLIST): $(V2_GATED) $(SDC) $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)
	$(call synthesize,$(TOP),$@,$(SDC),$(dir $(V2_GATED))gated.f,-) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; false)
	grep -E 'FLOW-04|PROOF' $(dir $@)synth.log

v2-synth: $(V2_NETLIST)

# the synthesized netlist against release 2.0's RTL, each clock gate taken as the enable of its bank
v2-equiv: $(V2_NETLIST)
	$(call prove_gated,$(V2_BUILD)/equiv/rtl,$(V2_NETLIST),$(V2_RTL_LIST),$(TAPS))

# layout
V2_LAYOUT := $(V2_BUILD)/layout
V2_RESULTS := $(V2_LAYOUT)/results/ihp-sg13g2/cayenne/$(V2)
V2_REPORTS := $(V2_LAYOUT)/reports/ihp-sg13g2/cayenne/$(V2)
V2_FINAL := $(V2_BUILD)/final
V2_CTS_ARGS ?=
v2_layout = $(call layout,$(V2_LAYOUT),$(V2),$(V2_NETLIST),$(SDC),$(ROOT)/flow/v2.mk,$(V2_CTS_ARGS))

.PHONY: v2-place v2-cts v2-route v2-final

$(V2_RESULTS)/1_2_yosys.v: $(V2_NETLIST)
	mkdir -p $(dir $@)
	cp $(V2_NETLIST) $@
	cp $(SDC) $(V2_RESULTS)/1_2_yosys.sdc

v2-place: $(V2_RESULTS)/1_2_yosys.v
	$(v2_layout) place
	LAYOUT_DB=$(V2_RESULTS)/3_place.odb LAYOUT_DEF=$(V2_BUILD)/placed.def $(LAYOUT_EXE) -exit flow/write_def.tcl

v2-cts: v2-place
	$(v2_layout) cts

v2-route: v2-cts
	$(v2_layout) route

# The routed netlist is proven equal to the synthesized one, and that to the RTL, before the final
# database is written.
v2-final: v2-route
	$(MAKE) --no-print-directory v2-equiv
	LAYOUT_DB=$(V2_RESULTS)/5_route.odb LAYOUT_NETLIST=$(V2_BUILD)/routed.v $(LAYOUT_EXE) -exit flow/write_netlist.tcl
	$(call prove_layout,$(V2_BUILD)/equiv/routed,$(V2_NETLIST),$(V2_BUILD)/routed.v)
	$(v2_layout) finish
	mkdir -p $(V2_FINAL)
	cp $(V2_RESULTS)/6_final.def $(V2_FINAL)/cayenne.def
	cp $(V2_RESULTS)/6_final.v $(V2_FINAL)/cayenne.v
	cp $(V2_RESULTS)/6_final.gds $(V2_FINAL)/cayenne.gds
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(V2_FINAL)/cayenne.def LAYOUT_IMAGE=$(V2_FINAL)/cayenne.png \
	  $(VIEWER_EXE) -exit flow/picture.tcl

# release 1.3's pins, which release 2.0 keeps
.PHONY: v2-pins
v2-pins:
	python3 scripts/pin_freeze.py $(ECO3_FINAL)/cayenne.def --out flow/v2_pins.tcl --command "make v2-pins"

# own checks on release 2.0's final netlist and layout
V2_CHECKS := CHECK_NETLIST=$(V2_FINAL)/cayenne.v CHECK_DEF=$(V2_FINAL)/cayenne.def CHECK_OUT=$(V2_BUILD)/checks
V2_SPEF ?=

.PHONY: v2-checks v2-clock-skew v2-reach v2-ties v2-figures v2-pin-compare v2-pin-compare-fails v2-decoupling

v2-reach:
	python3 scripts/spare_plan.py reach --def $(V2_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --reach $(SPARE_REACH) \
	  --json $(V2_BUILD)/checks/reach.json

v2-ties:
	python3 scripts/spare_plan.py ties --netlist $(V2_FINAL)/cayenne.v --lef $(LAYOUT_LEFS)

v2-figures:
	python3 scripts/spare_plan.py figures --def $(V2_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --decap-prefix V2_DECAP_ \
	  --start $(ECO3_FINAL)/cayenne.def --json $(V2_BUILD)/checks/figures.json

# the outline and pins of release 1.3, which release 2.0 replaces in the chip; the comparison must
# fail on release 1.3 against a copy with one pin moved by one grid step
v2-pin-compare:
	python3 scripts/pin_compare.py $(ECO3_FINAL)/cayenne.def $(V2_FINAL)/cayenne.def

v2-pin-compare-fails:
	sed 's/+ PLACED ( 595680 360 ) N ;/+ PLACED ( 595685 360 ) N ;/' $(ECO3_FINAL)/cayenne.def > $(V2_BUILD)/checks/pins_doctored.def
	! python3 scripts/pin_compare.py $(ECO3_FINAL)/cayenne.def $(V2_BUILD)/checks/pins_doctored.def \
	  > $(V2_BUILD)/checks/pins_doctored.log
	grep -e 'axi_araddr\[10\] is' -e 'pins FAIL' $(V2_BUILD)/checks/pins_doctored.log

# the decoupling need at release 2.0's power, from its sign-off run
v2-decoupling:
	python3 scripts/spare_plan.py decoupling --report build/signoff/$(V2)/report.json --netlist $(V2_FINAL)/cayenne.v \
	  --lib $(SLOW_LIBS) --def $(V2_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --droop $(DECAP_DROOP) \
	  --json $(V2_BUILD)/checks/decoupling.json

v2-checks:
	mkdir -p $(V2_BUILD)/checks
	$(MAKE) --no-print-directory scan-shift reset-sim occ-check occ-check-fails $(V2_CHECKS)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(V2_FINAL)/cayenne.def NETLIST=$(V2_NETLIST)
	$(MAKE) --no-print-directory v2-reach v2-ties v2-figures v2-pin-compare v2-pin-compare-fails

v2-clock-skew:
	$(MAKE) --no-print-directory clock-skew $(V2_CHECKS) CHECK_SPEF=$(V2_SPEF)

# continuous integration of release 2.0's flow through placement, its proof and early sign-off
.PHONY: ci-v2
ci-v2:
	$(MAKE) --no-print-directory v2-src
	$(MAKE) --no-print-directory proof-report-wait
	signoff run signoff/cayenne_v2.toml --only lock,design --out build/signoff/ci-$(V2)
	$(MAKE) --no-print-directory v2-synth
	rm -rf $(V2_LAYOUT)/*/ihp-sg13g2/cayenne/$(V2)
	$(MAKE) --no-print-directory v2-place
	$(MAKE) --no-print-directory flow-checks FLOW_CHECK_DB=$(V2_RESULTS)/3_place.odb BUILD=$(V2_BUILD)
	$(MAKE) --no-print-directory v2-equiv
	signoff run signoff/cayenne_v2.toml -j 4 --early $(V2_BUILD)/placed.def --out build/signoff/early-$(V2)

# power by class, unit, enable bank and SRAM from a release's sign-off run and its workload duty
POWER_ANALYSIS ?= $(ROOT)/build/power-analysis
power_table = mkdir -p $(POWER_ANALYSIS)/$(1) && \
  python3 scripts/enable_duty.py --rtl-list $(2) --netlist $(3)/cayenne.v --lib $(SLOW_LIBS) \
    --bench $(4)/tb/cayenne_tb.sv --models $(SIM_MODELS) --simulate '$(SIMULATE)' \
    --plusargs '+test=workload +period_ns=$(or $(6),7.299)' --out $(POWER_ANALYSIS)/$(1)/duty.tsv && \
  python3 scripts/power_table.py --run $(5) --netlist $(3)/cayenne.v --lib $(SLOW_LIBS) \
    --duty $(POWER_ANALYSIS)/$(1)/duty.tsv --out $(POWER_ANALYSIS)/$(1)/tables

.PHONY: power-1.3 power-2.0 power-3.0
power-1.3:
	$(call power_table,1.3,$(ECO3_BUILD)/rtl.f,$(ECO3_FINAL),$(ECO3_SRC),$(ECO3_SIGNOFF_RUN))

power-2.0:
	$(call power_table,2.0,$(V2_RTL_LIST),$(V2_FINAL),$(V2_SRC),$(ROOT)/build/signoff/$(V2))

power-3.0:
	$(call power_table,3.0,$(V3_RTL_LIST),$(V3_FINAL),$(V3_SRC),$(ROOT)/build/signoff/$(V3),6.25)

# clock gating checks of every functional gate, setup at the slow corner and hold at the fast one, in
# func and capture on a sign-off run's parasitics; a gate without a timed enable fails
V2_GATE_CHECKS := $(V2_BUILD)/checks/gates
V2_SIGNOFF_RUN ?= $(ROOT)/build/signoff/$(V2)
# arguments: mode, corner, libraries, parasitics, delay kind, then the database, sign-off run,
# constraints folder and output folder of the release
gate_run = MARGIN_LIBS="$(3)" MARGIN_DB=$(6) GATE_CHECK_DELAY=$(5) \
  MARGIN_SPEF=$(7)/parasitics/$(4).spef MARGIN_MODE=$(1) MARGIN_SDC=$(8)/$(1).sdc \
  MARGIN_OUT=$(9)/$(1)_$(2).tsv $(TIMER) flow/gate_checks.tcl > $(9)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(9)/$(1)_$(2).log; exit 1; };
gate_runs = $(foreach mode,func capture,$(call gate_run,$(mode),slow,$(SLOW_LIBS),slow_1p08V_125C,max,$(1),$(2),$(3),$(4)) \
  $(call gate_run,$(mode),fast,$(FAST_VIEW_LIBS),fast_1p32V_m40C,min,$(1),$(2),$(3),$(4)))

.PHONY: v2-gate-checks
v2-gate-checks:
	mkdir -p $(V2_GATE_CHECKS)
	$(call gate_runs,$(V2_RESULTS)/6_final.odb,$(V2_SIGNOFF_RUN),$(ROOT)/constraints,$(V2_GATE_CHECKS))
	python3 scripts/gate_checks.py $(foreach mode,func capture,$(foreach corner,slow fast,$(V2_GATE_CHECKS)/$(mode)_$(corner).tsv))

# the verdict must fail on a table with one negative slack and one untimed gate
.PHONY: v2-gate-checks-fails
v2-gate-checks-fails:
	sed -e '1s/\t[0-9.]*\t/\t-0.0010\t/' -e '2s/\t.*$$/\t-\t-\t-/' $(V2_GATE_CHECKS)/func_fast.tsv > $(V2_GATE_CHECKS)/doctored.tsv
	! python3 scripts/gate_checks.py $(V2_GATE_CHECKS)/doctored.tsv > $(V2_GATE_CHECKS)/doctored.log
	grep 'gates FAIL doctored: 130 gates, worst -0.001 ns .*untimed: .*1 negative' $(V2_GATE_CHECKS)/doctored.log

# power of release 2.0 in shift and capture at the slow corner with random scan data, for the
# integration notes; capture's figure is that of its pulses at their full rate
MODE_CASES_shift := scan_en 1
MODE_CASES_capture :=
# arguments: mode, then the database, sign-off run, constraints folder and output folder
mode_power = MARGIN_LIBS="$(SLOW_LIBS)" MARGIN_DB=$(2) \
  MARGIN_SPEF=$(3)/parasitics/slow_1p08V_125C.spef MARGIN_MODE=$(1) \
  MARGIN_SDC=$(4)/$(1).sdc MODE_CASES="$(MODE_CASES_$(1))" MODE_ACTIVITY=0.5 \
  MARGIN_OUT=$(5)/$(1).txt $(TIMER) flow/mode_power.tcl > $(5)/$(1).log 2>&1 \
  || { tail -5 $(5)/$(1).log; exit 1; };

.PHONY: v2-mode-power
v2-mode-power:
	mkdir -p $(V2_BUILD)/checks/power
	$(foreach mode,shift capture,$(call mode_power,$(mode),$(V2_RESULTS)/6_final.odb,$(V2_SIGNOFF_RUN),$(ROOT)/constraints,$(V2_BUILD)/checks/power))
	grep -H -E "^(Total|Clock|Sequential|Combinational|Macro)" $(V2_BUILD)/checks/power/shift.txt $(V2_BUILD)/checks/power/capture.txt

# Release 3.0: release 2.0's function at 160 MHz in its outline and pins. Its RTL is release 2.0's
# with the timing patch set of eco/v3 on top, and its constraints are the 160 MHz grade's.
V3 := v3
V3_BUILD := $(ROOT)/build/$(V3)
V3_SRC := $(V3_BUILD)/src
V3_PATCHES := $(sort $(wildcard eco/v3/*.patch))
V3_RTL_LIST := $(V3_BUILD)/rtl.f
V3_SDC := $(ROOT)/constraints/grade160/func.sdc
V3_GATED := $(V3_BUILD)/gates/cayenne.v
V3_NETLIST := $(V3_BUILD)/synth/cayenne.v

.PHONY: v3-src v3-gates v3-synth v3-equiv

# The bench reads its cases from release 1.3's copy, as for release 2.0.
v3-src:
	test -d $(ECO3_SRC)/tests/cases || $(MAKE) --no-print-directory eco3-src
	rm -rf $(V3_SRC).new
	mkdir -p $(V3_SRC).new
	cp -r rtl model tb tests design.json $(V3_SRC).new/
	for patch in $(ECO_PATCHES) $(ECO3_PATCHES) $(V2_PATCHES) $(V3_PATCHES); do \
	  patch -s -p1 -d $(V3_SRC).new < $$patch || exit 1; done
	python3 scripts/eco_design.py $(V3_SRC).new/design.json --copy build/$(V3)/src \
	  --clock clk_core=6.25 --clock clk_cfg=12.5 --sdc constraints/grade160/func.sdc
	python3 $(V3_SRC).new/model/test_model.py
	python3 $(V3_SRC).new/tests/gen_cases.py
	rm -rf $(V3_SRC)
	mv $(V3_SRC).new $(V3_SRC)
	python3 -c 'import json; print("\n".join("$(ROOT)/" + f for f in json.load(open("$(V3_SRC)/design.json"))["files"]))' \
	  > $(V3_RTL_LIST)

$(V3_RTL_LIST):
	$(MAKE) --no-print-directory v3-src

$(V3_GATED): $(V3_RTL_LIST) flow/clock_gates.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	  GATE_BANK_BITS=$(GATE_BANK_BITS) RTL_LIST=$(V3_RTL_LIST) KERNEL_TAPS=$(TAPS) GATE_REPORT_DIR=$(dir $@) \
	  GATED_RTL=$@ yosys -q -l $(dir $@)gates.log -c flow/clock_gates.tcl
	grep -A1 'CLOCK_GATE pass' $(dir $@)gates.log | tail -1
	echo $@ > $(dir $@)gated.f

v3-gates: $(V3_GATED)

$(V3_NETLIST): $(V3_GATED) $(V3_SDC) $(SDC) $(wildcard constraints/*.tcl) $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)
	$(call synthesize,$(TOP),$@,$(V3_SDC),$(dir $(V3_GATED))gated.f,-) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; false)
	grep -E 'FLOW-04|PROOF' $(dir $@)synth.log

v3-synth: $(V3_NETLIST)

v3-equiv: $(V3_NETLIST)
	$(call prove_gated,$(V3_BUILD)/equiv/rtl,$(V3_NETLIST),$(V3_RTL_LIST),$(TAPS))

# layout
V3_LAYOUT := $(V3_BUILD)/layout
V3_RESULTS := $(V3_LAYOUT)/results/ihp-sg13g2/cayenne/$(V3)
V3_REPORTS := $(V3_LAYOUT)/reports/ihp-sg13g2/cayenne/$(V3)
V3_LOGS := $(V3_LAYOUT)/logs/ihp-sg13g2/cayenne/$(V3)
V3_FINAL := $(V3_BUILD)/final
V3_CTS_ARGS ?=
V3_CONFIG ?= $(ROOT)/flow/v3.mk
v3_layout = $(call layout,$(V3_LAYOUT),$(V3),$(V3_NETLIST),$(V3_SDC),$(V3_CONFIG),$(V3_CTS_ARGS),$(ROOT)/flow/v3_route.tcl)

.PHONY: v3-place v3-cts v3-route v3-final

$(V3_RESULTS)/1_2_yosys.v: $(V3_NETLIST)
	mkdir -p $(dir $@)
	cp $(V3_NETLIST) $@
	cp $(V3_SDC) $(V3_RESULTS)/1_2_yosys.sdc

v3-place: $(V3_RESULTS)/1_2_yosys.v
	$(v3_layout) place
	LAYOUT_DB=$(V3_RESULTS)/3_place.odb LAYOUT_DEF=$(V3_BUILD)/placed.def $(LAYOUT_EXE) -exit flow/write_def.tcl

v3-cts: v3-place
	$(v3_layout) cts

# A repair round after detailed routing that is undone stops the flow.
v3-route: v3-cts
	$(v3_layout) route
	$(call repair_undone_check,$(V3_LOGS)/5_2_route.log)

# The routed netlist is proven equal to the synthesized one, and that to the RTL, before the final
# database is written.
v3-final: v3-route
	$(MAKE) --no-print-directory v3-equiv
	LAYOUT_DB=$(V3_RESULTS)/5_route.odb LAYOUT_NETLIST=$(V3_BUILD)/routed.v $(LAYOUT_EXE) -exit flow/write_netlist.tcl
	$(call prove_layout,$(V3_BUILD)/equiv/routed,$(V3_NETLIST),$(V3_BUILD)/routed.v)
	$(v3_layout) finish
	mkdir -p $(V3_FINAL)
	cp $(V3_RESULTS)/6_final.def $(V3_FINAL)/cayenne.def
	cp $(V3_RESULTS)/6_final.v $(V3_FINAL)/cayenne.v
	cp $(V3_RESULTS)/6_final.gds $(V3_FINAL)/cayenne.gds
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(V3_FINAL)/cayenne.def LAYOUT_IMAGE=$(V3_FINAL)/cayenne.png \
	  $(VIEWER_EXE) -exit flow/picture.tcl

# own checks on release 3.0's final netlist and layout
V3_CHECKS := CHECK_NETLIST=$(V3_FINAL)/cayenne.v CHECK_DEF=$(V3_FINAL)/cayenne.def CHECK_OUT=$(V3_BUILD)/checks \
  OCC_CORE_PERIOD=6.25
V3_SPEF ?=

.PHONY: v3-checks v3-clock-skew v3-reach v3-ties v3-figures v3-pin-compare v3-pin-compare-fails

v3-reach:
	python3 scripts/spare_plan.py reach --def $(V3_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --reach $(SPARE_REACH) \
	  --json $(V3_BUILD)/checks/reach.json

v3-ties:
	python3 scripts/spare_plan.py ties --netlist $(V3_FINAL)/cayenne.v --lef $(LAYOUT_LEFS)

# the final layout of the release that this one replaces in the chip
V3_START ?= $(V2_FINAL)/cayenne.def

v3-figures:
	python3 scripts/spare_plan.py figures --def $(V3_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --decap-prefix V3_DECAP_ \
	  --start $(V3_START) --json $(V3_BUILD)/checks/figures.json

# the outline and pins of release 2.0, which release 3.0 replaces in the chip; the comparison must
# fail on release 2.0 against a copy with one pin moved by one grid step
v3-pin-compare:
	python3 scripts/pin_compare.py $(V3_START) $(V3_FINAL)/cayenne.def

v3-pin-compare-fails:
	sed 's/+ FIXED ( 595680 360 ) N ;/+ FIXED ( 595685 360 ) N ;/' $(V3_START) > $(V3_BUILD)/checks/pins_doctored.def
	! python3 scripts/pin_compare.py $(V3_START) $(V3_BUILD)/checks/pins_doctored.def \
	  > $(V3_BUILD)/checks/pins_doctored.log
	grep -e 'axi_araddr\[10\] is' -e 'pins FAIL' $(V3_BUILD)/checks/pins_doctored.log

v3-checks:
	mkdir -p $(V3_BUILD)/checks
	$(MAKE) --no-print-directory scan-shift reset-sim occ-check occ-check-fails $(V3_CHECKS)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(V3_FINAL)/cayenne.def NETLIST=$(V3_NETLIST)
	$(MAKE) --no-print-directory v3-reach v3-ties v3-figures v3-pin-compare v3-pin-compare-fails

v3-clock-skew:
	$(MAKE) --no-print-directory clock-skew $(V3_CHECKS) CHECK_SPEF=$(V3_SPEF) CHECK_CONSTRAINTS=constraints/grade160

# the decoupling need at release 3.0's power, from its sign-off run
V3_SIGNOFF_RUN ?= $(ROOT)/build/signoff/$(V3)
V3_GATE_CHECKS := $(V3_BUILD)/checks/gates

.PHONY: v3-decoupling v3-gate-checks v3-gate-checks-fails v3-mode-power

v3-decoupling:
	python3 scripts/spare_plan.py decoupling --report $(V3_SIGNOFF_RUN)/report.json --netlist $(V3_FINAL)/cayenne.v \
	  --lib $(SLOW_LIBS) --def $(V3_FINAL)/cayenne.def --lef $(LAYOUT_LEFS) --droop $(DECAP_DROOP) \
	  --json $(V3_BUILD)/checks/decoupling.json

# clock gating checks at 160 MHz, in func and capture at both corners
v3-gate-checks:
	mkdir -p $(V3_GATE_CHECKS)
	$(call gate_runs,$(V3_RESULTS)/6_final.odb,$(V3_SIGNOFF_RUN),$(ROOT)/constraints/grade160,$(V3_GATE_CHECKS))
	python3 scripts/gate_checks.py $(foreach mode,func capture,$(foreach corner,slow fast,$(V3_GATE_CHECKS)/$(mode)_$(corner).tsv))

v3-gate-checks-fails:
	sed -e '1s/\t[0-9.]*\t/\t-0.0010\t/' -e '2s/\t.*$$/\t-\t-\t-/' $(V3_GATE_CHECKS)/func_fast.tsv > $(V3_GATE_CHECKS)/doctored.tsv
	! python3 scripts/gate_checks.py $(V3_GATE_CHECKS)/doctored.tsv > $(V3_GATE_CHECKS)/doctored.log
	grep 'gates FAIL doctored: [0-9]* gates, worst -0.001 ns .*untimed: .*1 negative' $(V3_GATE_CHECKS)/doctored.log

# lead of every functional clock gate over its clock pins in func, late arrivals at the slow corner
# and early ones at the fast corner, for the clock gating check budget
v3_gate_leads = MARGIN_LIBS="$(3)" MARGIN_DB=$(V3_RESULTS)/6_final.odb LEAD_ARRIVAL=$(2) \
  MARGIN_SPEF=$(V3_SIGNOFF_RUN)/parasitics/$(4).spef MARGIN_SDC=$(ROOT)/constraints/grade160/func.sdc \
  MARGIN_OUT=$(V3_GATE_CHECKS)/leads_$(1).tsv $(TIMER) flow/gate_leads.tcl > $(V3_GATE_CHECKS)/leads_$(1).log 2>&1 \
  || { tail -5 $(V3_GATE_CHECKS)/leads_$(1).log; exit 1; };

.PHONY: v3-gate-leads
v3-gate-leads:
	mkdir -p $(V3_GATE_CHECKS)
	$(call v3_gate_leads,slow,arrival_max_rise,$(SLOW_LIBS),slow_1p08V_125C)
	$(call v3_gate_leads,fast,arrival_min_rise,$(FAST_VIEW_LIBS),fast_1p32V_m40C)
	for corner in slow fast; do for kind in bank unit; do \
	  awk -F'\t' -v kind=$$kind -v corner=$$corner '($$1 ~ /^clock_gate_/) == (kind == "bank") \
	    { n++; if (n == 1 || $$2 < lo) lo = $$2; if (n == 1 || $$2 > hi) { hi = $$2; at = $$1 } } \
	    END { if (!n) exit 1; printf "gate leads %s, %s gates: %d, %.3f to %.3f ns, largest at %s\n", corner, kind, n, lo, hi, at }' \
	    $(V3_GATE_CHECKS)/leads_$$corner.tsv || exit 1; done; done

# Hold between clk_cfg and clk_core with clk_cfg delivered early or late by release 2.0's window, at
# the fast corner on the run's parasitics; the verdict must fail with the window doubled.
V3_CFG_WINDOW ?= 0.082 0.211
# arguments: window, output name, then the libraries, parasitics and delay kind of the check
v3_cfg_window = MARGIN_LIBS="$(3)" MARGIN_DB=$(V3_RESULTS)/6_final.odb \
  MARGIN_SPEF=$(V3_SIGNOFF_RUN)/parasitics/$(4).spef MARGIN_SDC=$(ROOT)/constraints/grade160/func.sdc \
  CFG_WINDOW="$(1)" CFG_DELAY=$(5) MARGIN_OUT=$(V3_BUILD)/checks/cfg_window$(2).tsv $(TIMER) flow/cfg_window.tcl \
  > $(V3_BUILD)/checks/cfg_window$(2).log 2>&1 || { tail -5 $(V3_BUILD)/checks/cfg_window$(2).log; exit 1; }
V3_CFG_DOUBLED = $(foreach w,$(V3_CFG_WINDOW),$(shell awk 'BEGIN { print $(w) * 2 }'))

.PHONY: v3-cfg-window v3-cfg-window-fails
v3-cfg-window:
	mkdir -p $(V3_BUILD)/checks
	$(call v3_cfg_window,$(V3_CFG_WINDOW),_hold,$(FAST_VIEW_LIBS),fast_1p32V_m40C,min)
	$(call v3_cfg_window,$(V3_CFG_WINDOW),_setup,$(SLOW_LIBS),slow_1p08V_125C,max)
	python3 scripts/cfg_window.py $(V3_BUILD)/checks/cfg_window_hold.tsv --check hold --window $(V3_CFG_WINDOW)
	python3 scripts/cfg_window.py $(V3_BUILD)/checks/cfg_window_setup.tsv --check setup --window $(V3_CFG_WINDOW)

v3-cfg-window-fails:
	$(call v3_cfg_window,$(V3_CFG_DOUBLED),_doubled,$(FAST_VIEW_LIBS),fast_1p32V_m40C,min)
	! python3 scripts/cfg_window.py $(V3_BUILD)/checks/cfg_window_doubled.tsv --check hold > $(V3_BUILD)/checks/cfg_window_doubled.verdict
	grep 'cfg window FAIL' $(V3_BUILD)/checks/cfg_window_doubled.verdict

# power in shift and capture, capture's pulses at 160 MHz
v3-mode-power:
	mkdir -p $(V3_BUILD)/checks/power
	$(foreach mode,shift capture,$(call mode_power,$(mode),$(V3_RESULTS)/6_final.odb,$(V3_SIGNOFF_RUN),$(ROOT)/constraints/grade160,$(V3_BUILD)/checks/power))
	grep -H -E "^(Total|Clock|Sequential|Combinational|Macro)" $(V3_BUILD)/checks/power/shift.txt $(V3_BUILD)/checks/power/capture.txt

# timing by class at the 160 MHz grade
# A release's final database with the grade160 constraints, on the parasitics of the sign-off run
# that SPEED_RUN names (by default the release's own), setup at the slow corner and hold at the
# fast one. Each mode and corner is a job of its own, so that make -j4 runs four at a time.
SPEED_OUT ?= $(ROOT)/build/speed
SPEED_NEAR ?= 0.1
SPEED_SDC_DIR ?= $(ROOT)/constraints/grade160
SPEED_JOBS := $(foreach mode,func shift capture,$(mode)-slow $(mode)-fast)
SPEED_DB_2.0 ?= $(V2_RESULTS)/6_final.odb
SPEED_DB_3.0 ?= $(V3_RESULTS)/6_final.odb
SPEED_SIGNOFF_2.0 := $(V2)
SPEED_SIGNOFF_3.0 := $(V3)
SPEED_LIBS_slow = $(SLOW_LIBS)
SPEED_LIBS_fast = $(FAST_VIEW_LIBS)
SPEED_SPEF_slow := slow_1p08V_125C
SPEED_SPEF_fast := fast_1p32V_m40C
SPEED_DELAY_slow := max
SPEED_DELAY_fast := min
speed_run = $(or $(SPEED_RUN),$(ROOT)/build/signoff/$(SPEED_SIGNOFF_$(1)))
speed_job = mkdir -p $(SPEED_OUT)/$(1) && SPEED_LIBS="$(SPEED_LIBS_$(3))" SPEED_DB=$(SPEED_DB_$(1)) \
  SPEED_SPEF=$(call speed_run,$(1))/parasitics/$(SPEED_SPEF_$(3)).spef SPEED_MODE=$(2) \
  SPEED_SDC=$(SPEED_SDC_DIR)/$(2).sdc SPEED_DELAY=$(SPEED_DELAY_$(3)) SPEED_NEAR=$(SPEED_NEAR) \
  SPEED_OUT=$(SPEED_OUT)/$(1)/$(2)_$(3).tsv $(TIMER) flow/speed_paths.tcl > $(SPEED_OUT)/$(1)/$(2)_$(3).log 2>&1 \
  || { tail -5 $(SPEED_OUT)/$(1)/$(2)_$(3).log; exit 1; }

SPEED_TARGETS := $(foreach release,2.0 3.0,$(addprefix speed-$(release)-,$(SPEED_JOBS)))
.PHONY: speed-2.0 speed-3.0 $(SPEED_TARGETS)

$(SPEED_TARGETS): speed-%:
	$(call speed_job,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))

speed-2.0 speed-3.0: speed-%: $(addprefix speed-%-,$(SPEED_JOBS))
	python3 scripts/speed_table.py --dir $(SPEED_OUT)/$* --title "Release $* at the 160 MHz grade" \
	  --db $(patsubst $(ROOT)/%,%,$(SPEED_DB_$*)) --parasitics $(notdir $(call speed_run,$*)) \
	  --constraints $(patsubst $(ROOT)/%,%,$(SPEED_SDC_DIR)) --command "make speed-$*"

# The table must fail on a report cut short, a line it cannot read, a run that stopped and a
# missing report, each in a copy of release 2.0's tables.
speed_doctored = rm -rf $(SPEED_OUT)/doctored/$(1) && mkdir -p $(SPEED_OUT)/doctored/$(1) && \
  cp $(SPEED_OUT)/2.0/*_slow.* $(SPEED_OUT)/2.0/*_fast.* $(SPEED_OUT)/doctored/$(1)/ && \
  cd $(SPEED_OUT)/doctored/$(1) && $(2) && cd $(ROOT) && \
  ! python3 scripts/speed_table.py --dir $(SPEED_OUT)/doctored/$(1) --title doctored --db - --parasitics - \
    --constraints - --command - > $(SPEED_OUT)/doctored/$(1).log && \
  grep -H 'speed table FAIL' $(SPEED_OUT)/doctored/$(1).log

.PHONY: speed-fails
speed-fails:
	$(call speed_doctored,cut,head -c $$(($$(stat -c %s func_slow.tsv) / 2)) func_slow.tsv > cut && mv cut func_slow.tsv)
	$(call speed_doctored,unread,sed -i '2s/^-*[0-9.]*/x.y/' capture_slow.tsv)
	$(call speed_doctored,stopped,sed -i '/^speed paths: [0-9]* endpoints/d' shift_fast.log)
	$(call speed_doctored,missing,rm func_fast.paths)

# continuous integration of release 3.0's flow through placement, its checks and early sign-off
V3_SIGNOFF ?= signoff/cayenne_v3.toml
V3_CI_CHECKS ?= lock,design

.PHONY: ci-v3
ci-v3:
	$(MAKE) --no-print-directory v3-src
	signoff run $(V3_SIGNOFF) --only $(V3_CI_CHECKS) --out build/signoff/ci-$(V3)
	$(MAKE) --no-print-directory v3-synth
	rm -rf $(V3_LAYOUT)/*/ihp-sg13g2/cayenne/$(V3)
	$(MAKE) --no-print-directory v3-place
	$(MAKE) --no-print-directory flow-checks FLOW_CHECK_DB=$(V3_RESULTS)/3_place.odb BUILD=$(V3_BUILD) \
	  FLOW_CHECK_MODES="$(foreach mode,func shift capture,$(mode) $(ROOT)/constraints/grade160/$(mode).sdc)"
	$(MAKE) --no-print-directory v3-equiv
	signoff run $(V3_SIGNOFF) -j 4 --early $(V3_BUILD)/placed.def --out build/signoff/early-$(V3)

# repair cells of a layout
# A final database on the parasitics of a sign-off run, each mode at both corners. The verdict
# fails on a hold cell whose removal would still leave 0.02 ns of hold slack above sign-off's bar
# of 0, and on a buffer or inverter of drive 8 or more whose output has more setup slack than a
# tenth of the clk_core period. The excess is also counted against the flow's own hold margin
# (HOLD_SLACK_MARGIN), which REPAIR_FLOW_MARGIN repeats.
REPAIR_DB ?= $(V3_RESULTS)/6_final.odb
REPAIR_RUN ?= $(ROOT)/build/signoff/$(V3)
REPAIR_SDC_DIR ?= $(ROOT)/constraints/grade160
REPAIR_OUT ?= $(ROOT)/build/repair-audit/$(V3)
REPAIR_TITLE ?= $(patsubst $(ROOT)/%,%,$(abspath $(REPAIR_DB)))
REPAIR_FLOW_MARGIN ?= 0.1
REPAIR_CFG_WINDOW ?= $(V3_CFG_WINDOW)
REPAIR_LIBS_slow = $(SLOW_LIBS)
REPAIR_LIBS_fast = $(FAST_VIEW_LIBS)
REPAIR_SPEF_slow := slow_1p08V_125C
REPAIR_SPEF_fast := fast_1p32V_m40C
REPAIR_JOBS := $(addprefix repair-audit-,$(foreach mode,func shift capture,$(mode)-slow $(mode)-fast))
REPAIR_VERDICT = python3 scripts/repair_audit.py --flow-margin $(REPAIR_FLOW_MARGIN)

.PHONY: repair-audit repair-audit-fails $(REPAIR_JOBS)

$(REPAIR_JOBS): repair-audit-%:
	mkdir -p $(REPAIR_OUT)
	REPAIR_LIBS="$(REPAIR_LIBS_$(word 2,$(subst -, ,$*)))" REPAIR_DB=$(REPAIR_DB) REPAIR_CFG_WINDOW="$(REPAIR_CFG_WINDOW)" \
	  REPAIR_SPEF=$(REPAIR_RUN)/parasitics/$(REPAIR_SPEF_$(word 2,$(subst -, ,$*))).spef \
	  REPAIR_MODE=$(word 1,$(subst -, ,$*)) REPAIR_CORNER=$(word 2,$(subst -, ,$*)) \
	  REPAIR_SDC=$(REPAIR_SDC_DIR)/$(word 1,$(subst -, ,$*)).sdc REPAIR_OUT=$(REPAIR_OUT)/$(subst -,_,$*).tsv \
	  $(TIMER) flow/repair_audit.tcl > $(REPAIR_OUT)/$(subst -,_,$*).log 2>&1 \
	  || { tail -5 $(REPAIR_OUT)/$(subst -,_,$*).log; rm -f $(REPAIR_OUT)/$(subst -,_,$*).tsv; exit 1; }

repair-audit: $(REPAIR_JOBS)
	$(REPAIR_VERDICT) --dir $(REPAIR_OUT) --title "$(REPAIR_TITLE)" --out $(REPAIR_OUT)

# The verdict must fail on copies of a run's tables with one drive-4 buffer made a drive 8, with
# a hold cell doubled in front of itself (both copies gaining its delay), with a line cut short,
# with a run that stopped and with a table missing. The doubled cell is taken from a chain
# without excess, so that the excess is the copy's.
REPAIR_DOCTORED = $(REPAIR_OUT)/doctored
repair_doctored = rm -rf $(REPAIR_DOCTORED)/$(1) && mkdir -p $(REPAIR_DOCTORED)/$(1) && \
  cp $(REPAIR_OUT)/*_slow.tsv $(REPAIR_OUT)/*_fast.tsv $(REPAIR_DOCTORED)/$(1)/ && cd $(REPAIR_DOCTORED)/$(1)
repair_verdict_fails = cd $(ROOT) && ! $(REPAIR_VERDICT) --dir $(REPAIR_DOCTORED)/$(1) --title doctored \
  --out $(REPAIR_DOCTORED)/$(1)/verdict > $(REPAIR_DOCTORED)/$(1).log && cat $(REPAIR_DOCTORED)/$(1).log

repair-audit-fails:
	$(call repair_doctored,buffer) && \
	  big=$$(awk -F'\t' '$$12 == "drive 4" && $$3 == "sg13g2_buf_4" && $$5 != "-" { print $$1; exit }' $(REPAIR_OUT)/big_buffers.tsv) && \
	  test -n "$$big" && sed -i "s/^$$big\tsg13g2_buf_4\t/$$big\tsg13g2_buf_8\t/" *.tsv && \
	  $(call repair_verdict_fails,buffer) && \
	  grep -P "^$$big\t.*\toversized$$" $(REPAIR_DOCTORED)/buffer/verdict/big_buffers.tsv
	$(call repair_doctored,hold) && \
	  hold=$$(awk -F'\t' '$$2 == 1 && $$10 == 0 && $$5 != "-" && $$5 >= 0.02 && $$6 != "-" && $$6 >= 0.02 \
	    && $$1 ~ /^hold[0-9]+$$/ { print $$1; exit }' $(REPAIR_OUT)/hold_chains.tsv) && \
	  test -n "$$hold" && twin=hold99$${hold#hold} && \
	  for table in *.tsv; do \
	    awk -F'\t' -v OFS='\t' -v cell=$$hold -v twin=$$twin ' \
	      $$1 == cell { delay = $$4 > $$5 ? $$4 : $$5; if ($$6 != "-") $$6 = sprintf("%.4f", $$6 + delay); \
	        loads = $$13; $$13 = twin "/A"; print; $$1 = twin; $$13 = loads; print; next } \
	      /^# complete rows=/ { split($$0, count, "="); print "# complete rows=" count[2] + 1; next } \
	      { print }' $$table > $$table.new && mv $$table.new $$table; \
	  done && \
	  $(call repair_verdict_fails,hold) && \
	  grep -P "^$$hold\t" $(REPAIR_OUT)/hold_chains.tsv && \
	  awk -F'\t' -v twin=$$twin '$$15 ~ ("(^| )" twin "( |$$)") && $$10 >= 1' \
	    $(REPAIR_DOCTORED)/hold/verdict/hold_chains.tsv | grep .
	$(call repair_doctored,unparsed) && sed -i '5s/\t[^\t]*$$//' func_fast.tsv && \
	  $(call repair_verdict_fails,unparsed) && grep 'repair audit FAIL .*unparsed line' $(REPAIR_DOCTORED)/unparsed.log
	$(call repair_doctored,stopped) && sed -i '$$d' capture_slow.tsv && \
	  $(call repair_verdict_fails,stopped) && grep 'repair audit FAIL .*the timer run stopped' $(REPAIR_DOCTORED)/stopped.log
	$(call repair_doctored,missing) && rm shift_fast.tsv && \
	  $(call repair_verdict_fails,missing) && grep 'repair audit FAIL .*shift_fast.tsv is missing' $(REPAIR_DOCTORED)/missing.log

# Release 3.1: release 3.0 with the reference SRAM requests mended by the patch set of eco/v31,
# laid out again in build/v31 by release 3.0's flow (flow/v31.mk) and checked as release 3.0 is. Each v31 target
# runs release 3.0's target of the same step with these names, and compares with release 3.0's
# final layout, which release 3.1 replaces in the chip.
V31 := v31
V31_BUILD := $(ROOT)/build/$(V31)
V31_PATCHES := $(sort $(wildcard eco/v31/*.patch))
v31_make = $(MAKE) --no-print-directory V3=$(V31) V3_PATCHES="$(V3_PATCHES) $(V31_PATCHES)" \
  V3_CONFIG=$(ROOT)/flow/v31.mk V3_START=$(V3_FINAL)/cayenne.def V3_SIGNOFF=signoff/cayenne_v31.toml V3_CI_CHECKS=lock,design,bench
V31_STEPS := src gates synth equiv place cts route final checks clock-skew gate-checks gate-checks-fails \
  gate-leads cfg-window cfg-window-fails decoupling mode-power
V31_TARGETS := $(addprefix v31-,$(V31_STEPS))

.PHONY: $(V31_TARGETS) v31-repair-audit v31-repair-audit-fails ci-v31 power-3.1

$(V31_TARGETS): v31-%:
	$(v31_make) v3-$*

v31-repair-audit v31-repair-audit-fails: v31-%:
	$(v31_make) $*

power-3.1:
	$(call power_table,3.1,$(V31_BUILD)/rtl.f,$(V31_BUILD)/final,$(V31_BUILD)/src,$(ROOT)/build/signoff/$(V31),6.25)

ci-v31:
	$(v31_make) ci-v3

# A reference write cut by a core or cfg reset inside the window of its registering edge, on a
# final netlist whose flops settle to a random value when an input changes inside their window.
# Release 3.1 must keep every other reference word, and release 3.0 must fail.
REF_RESET_OUT := $(ROOT)/build/ref-reset
ref_reset = python3 scripts/ref_reset.py --seed 1 --netlist $(1) --simulate '$(SIMULATE)' --models $(SIM_MODELS) \
  --out $(REF_RESET_OUT)/$(2)

# The registers that feed the reference SRAMs' input flops and their clock gates' enables, on a
# netlist; none may have an asynchronous reset, and release 3.0 must fail.
REF_FANIN_NETLIST ?= $(V31_BUILD)/final/cayenne.v
REF_FANIN_FAILS_NETLIST ?= $(V3_FINAL)/cayenne.v

.PHONY: ref-reset ref-reset-fails ref-fanin ref-fanin-fails
ref-fanin:
	python3 scripts/ref_fanin.py --netlist $(REF_FANIN_NETLIST)

ref-fanin-fails:
	mkdir -p $(REF_RESET_OUT)
	! python3 scripts/ref_fanin.py --netlist $(REF_FANIN_FAILS_NETLIST) > $(REF_RESET_OUT)/fanin_release30.log
	grep '^own-ref-fanin FAIL [0-9]* register bits .*u_core.u_rebuild.ref_quiet_q' $(REF_RESET_OUT)/fanin_release30.log

ref-reset:
	$(call ref_reset,$(V31_BUILD)/final/cayenne.v,$(V31))

ref-reset-fails:
	mkdir -p $(REF_RESET_OUT)/$(V3)
	! $(call ref_reset,$(V3_FINAL)/cayenne.v,$(V3)) > $(REF_RESET_OUT)/$(V3)/verdict.log
	grep '^own-ref-reset FAIL [0-9]* of [0-9]* trials changed reference words' $(REF_RESET_OUT)/$(V3)/verdict.log
