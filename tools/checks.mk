# netlist simulation for the own checks, four-state with the kit's cell Verilog
NETLIST_SIM ?= poppy sim -nospecify --timescale 1ns/1ps --threads 4
SIMULATE = $(NETLIST_SIM) -f {files} --top {top} {plusargs}
SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  +define+FUNCTIONAL \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v)

# timer for the clock checks, reading a DEF or its own database
TIMER = $(LAYOUT_EXE) -threads 1 -exit

# the testbench in the four-state simulator, with the kit's cell Verilog
BENCH_SIM ?= poppy sim --timescale 1ns/1ps --threads 4 -f build/bench/files_kit.f --top cayenne_tb
