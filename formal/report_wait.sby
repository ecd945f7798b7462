[options]
mode prove
multiclock on
# two steps for each clock cycle
depth 20
timeout 600

[engines]
smtbmc yices

[script]
read_liberty -lib sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang --top sic_core -G KERNEL_TAPS=1 sync_2ff.sv clk_gate.sv sram_1p_256x32.sv sram_2p_256x32.sv cmul_round.sv twiddle_rom.sv ramp_rom.sv seq_ctrl.sv bfly_engine.sv peak_search.sv rebuilder.sv report_queue.sv sic_core.sv report_wait_props.sv

# the RTL's own assertions are checked in simulation, not here
chformal -remove t:$check n:*u_report_wait_props.* %d

# kit cells and SRAMs give free outputs, so a gated clock may tick at any step
cutpoint -blackbox
prep -top sic_core

[files]
# The waited bit exists only in a patched copy of the sources, so PATCHED_RTL names
# its rtl folder, for example build/eco3/src/rtl.
$PATCHED_RTL/sync_2ff.sv
$PATCHED_RTL/clk_gate.sv
$PATCHED_RTL/sram_1p_256x32.sv
$PATCHED_RTL/sram_2p_256x32.sv
$PATCHED_RTL/cmul_round.sv
$PATCHED_RTL/twiddle_rom.sv
$PATCHED_RTL/ramp_rom.sv
$PATCHED_RTL/seq_ctrl.sv
$PATCHED_RTL/bfly_engine.sv
$PATCHED_RTL/peak_search.sv
$PATCHED_RTL/rebuilder.sv
$PATCHED_RTL/report_queue.sv
$PATCHED_RTL/sic_core.sv
report_wait_props.sv
$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
