# RESULT bit 5 and ID minor release 3, from release 1.2's spare cells
# Each line names a spare and all its pins; move_pin takes a released pin to a
# new net. Nets named eco3_* are new, the others are release 1.2's.

# waited flag, group g41 beside the report step of the peak search
# waited <= !occasion_start & (waited | step_report & rq_full), with net8275 a
# copy of occasion_start and net18207 one of rq_full
spare spare_g41_a22oi_1_0 A1 eco3_waited A2 eco3_waited B1 eco1_eco1_35296_X B2 net18207 Y eco3_waited_hold_n
spare spare_g41_nor2_1_0 A net8275 B eco3_waited_hold_n Y eco3_waited_next
spare spare_g41_sdfrbpq_1_0 CLK clknet_leaf_120__01057_ RESET_B net11595 D eco3_waited_next \
  SCE net13972 SCD net17955 Q eco3_waited
move_pin {u_core.u_seq.search_clear$_DFF_PP0_} SCD eco3_waited

# RESULT bit 9 of the core, group g26; net18158 is the inverted finish of the occasion
spare spare_g26_mux2_1_0 A0 eco3_waited A1 eco3_result_9 S net18158 X eco3_result_9_next
spare spare_g26_sdfrbpq_1_0 CLK clknet_leaf_226__01057_ RESET_B net11593 D eco3_result_9_next \
  SCE net10316 SCD net17252 Q eco3_result_9
move_pin {u_core.u_rebuild.ref_bin_q[2]$_DFFE_PP0P_} SCD eco3_result_9

# synchronizer into clk_cfg, groups g22 and g17, one chain link
spare spare_g22_sdfrbpq_1_0 CLK clknet_leaf_143__01054_ RESET_B net11365 D eco3_result_9 \
  SCE net10348 SCD {u_cfg.ref_addr[3]} Q eco3_result_sync_meta_9
spare spare_g17_sdfrbpq_1_0 CLK clknet_leaf_141__01054_ RESET_B net15379 D eco3_result_sync_meta_9 \
  SCE net10528 SCD eco3_result_sync_meta_9 Q eco3_result_sync_9
move_pin {u_cfg.ref_addr[4]$_DFFE_PP_} SCD eco3_result_sync_9

# third flop, cleared while the core reset level is seen (_01077_), group g16
spare spare_g16_inv_1_0 A eco3_result_sync_9 Y eco3_result_sync_9_n
spare spare_g16_nor2_1_0 A _01077_ B eco3_result_sync_9_n Y eco3_result_seen_9_next
spare spare_g16_sdfrbpq_1_0 CLK clknet_leaf_8__01054_ RESET_B net15374 D eco3_result_seen_9_next \
  SCE net16595 SCD _00530_ Q eco3_result_seen_9
move_pin {u_cfg.axi_rdata[4]$_DFFE_PP_} SCD eco3_result_seen_9

# read data bit 5, groups g16, g21 and g03
# rdata[5] <= rdata_5_released | execute & !is_write & (id | result & seen_9 & !core_reset_seen)
# The released next value also loads reference data and zeros outside EXECUTE,
# so the new term is gated by the state itself. eco1_eco1_34271_Y is the
# inverted ID address, eco1_eco1_35440_Y the RESULT address, _01354_ the
# inverted is_write, _04174_ the released next value of rdata[5], net6159 the
# core reset level seen and net5862 a copy of state[0].
spare spare_g03_nor2_1_0 A {u_cfg.state[2]} B net5862 Y eco3_state_2_0_n
spare spare_g03_nand2_1_0 A eco3_state_2_0_n B {u_cfg.state[1]} Y eco3_execute_n
spare spare_g03_inv_1_0 A eco3_execute_n Y eco3_execute
spare spare_g21_inv_1_0 A eco1_eco1_34271_Y Y eco3_id_address
spare spare_g16_inv_1_1 A eco3_result_seen_9 Y eco3_result_seen_9_n
spare spare_g16_nor2_1_1 A net6159 B eco3_result_seen_9_n Y eco3_result_bit_5
spare spare_g16_a22oi_1_0 A1 eco3_id_address A2 eco3_id_address B1 eco1_eco1_35440_Y B2 eco3_result_bit_5 \
  Y eco3_bit_5_n
spare spare_g16_nand2_1_0 A _01354_ B eco3_execute Y eco3_bit_5_held
spare spare_g16_nand2_1_1 A _04174_ B _04174_ Y eco3_rdata_5_released_n
spare spare_g16_o21ai_1_0 A1 eco3_bit_5_n A2 eco3_bit_5_held B1 eco3_rdata_5_released_n Y eco3_rdata_5_next
move_pin {u_cfg.axi_rdata[5]$_DFFE_PP_} D eco3_rdata_5_next

# registers of the source, for the equivalence proof
register spare_g41_sdfrbpq_1_0 u_core.u_seq.waited
register spare_g26_sdfrbpq_1_0 {u_core.u_seq.result[9]}
register spare_g22_sdfrbpq_1_0 {u_cfg.u_result_sync.meta[9]}
register spare_g17_sdfrbpq_1_0 {u_cfg.u_result_sync.q[9]}
register spare_g16_sdfrbpq_1_0 {u_cfg.result_seen[9]}
