module sic_core #(
  parameter int KERNEL_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         sym_ready,
  input  logic         smp_reset_seen,
  output logic         buf_rd_en,
  output logic [8:0]   buf_rd_addr,
  input  logic [31:0]  buf_rd_data,
  output logic         sym_release,

  input  logic         engine_en,
  input  logic [31:0]  threshold,
  input  logic [3:0]   max_users,
  input  logic [8:0]   fwd_scale,
  input  logic [8:0]   inv_scale,
  input  logic [8:0]   alias_offset,
  input  logic [15:0]  gain,
  input  logic [7*16-1:0] breakpoints,
  input  logic [8*4-1:0]  kernel_offsets,
  input  logic [8*KERNEL_TAPS*32-1:0] kernel_taps,

  input  logic         ref_req,
  input  logic         ref_we,
  input  logic [8:0]   ref_addr,
  input  logic [31:0]  ref_wdata,
  input  logic [31:0]  ref_wmask,
  output logic         ref_ack,
  output logic         ref_err,
  output logic [31:0]  ref_rdata,

  output logic         engine_idle,
  output logic [15:0]  discarded_gray,
  output logic [15:0]  occasions_gray,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data
);

  logic         load_start;
  logic         load_abort;
  logic         fwd_start;
  logic         mult_start;
  logic         mult_copy;
  logic         inv_start;
  logic         op_done;

  logic [31:0]  occasion_threshold;
  logic         search_clear;
  logic         post_start;
  logic [3:0]   occasion_num;
  logic [2:0]   user_idx;
  logic         post_done;
  logic         post_found;

  logic         stage_valid;
  logic [7:0]   stage_index;
  logic [31:0]  stage_low;
  logic [31:0]  stage_high;
  logic         alias_rd;
  logic [8:0]   alias_index;
  logic [31:0]  alias_data;

  logic         rq_push;
  logic [63:0]  rq_data;
  logic         rq_full;

  logic [8:0]   peak_delay;
  logic [31:0]  peak_gain;
  logic [2:0]   peak_kernel;
  logic         rb_start;
  logic         rb_last_read;
  logic         rb_done;

  logic         mp_rd_resid;
  logic         mp_rd_ref;
  logic [8:0]   mp_bin;
  logic [31:0]  mp_resid;
  logic [31:0]  mp_ref;
  logic         mp_copy_we;
  logic [8:0]   mp_copy_bin;
  logic [31:0]  mp_copy_data;

  seq_ctrl u_seq (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .sym_ready          (sym_ready),
    .smp_reset_seen     (smp_reset_seen),
    .sym_release        (sym_release),
    .engine_en          (engine_en),
    .threshold          (threshold),
    .max_users          (max_users),
    .occasion_threshold (occasion_threshold),
    .engine_idle        (engine_idle),
    .discarded_gray     (discarded_gray),
    .occasions_gray     (occasions_gray),
    .load_start         (load_start),
    .load_abort         (load_abort),
    .fwd_start          (fwd_start),
    .mult_start         (mult_start),
    .mult_copy          (mult_copy),
    .inv_start          (inv_start),
    .op_done            (op_done),
    .search_clear       (search_clear),
    .post_start         (post_start),
    .occasion_num       (occasion_num),
    .user_idx           (user_idx),
    .post_done          (post_done),
    .post_found         (post_found),
    .rb_start           (rb_start),
    .rb_last_read       (rb_last_read),
    .rb_done            (rb_done)
  );

  bfly_engine u_bfly (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .fwd_scale    (fwd_scale),
    .inv_scale    (inv_scale),
    .load_start   (load_start),
    .load_abort   (load_abort),
    .fwd_start    (fwd_start),
    .mult_start   (mult_start),
    .mult_copy    (mult_copy),
    .inv_start    (inv_start),
    .op_done      (op_done),
    .buf_rd_en    (buf_rd_en),
    .buf_rd_addr  (buf_rd_addr),
    .buf_rd_data  (buf_rd_data),
    .mp_rd_resid  (mp_rd_resid),
    .mp_rd_ref    (mp_rd_ref),
    .mp_bin       (mp_bin),
    .mp_resid     (mp_resid),
    .mp_ref       (mp_ref),
    .mp_copy_we   (mp_copy_we),
    .mp_copy_bin  (mp_copy_bin),
    .mp_copy_data (mp_copy_data),
    .stage_valid  (stage_valid),
    .stage_index  (stage_index),
    .stage_low    (stage_low),
    .stage_high   (stage_high),
    .alias_rd     (alias_rd),
    .alias_index  (alias_index),
    .alias_data   (alias_data)
  );

  peak_search #(.KERNEL_TAPS(KERNEL_TAPS)) u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .threshold    (occasion_threshold),
    .alias_offset (alias_offset),
    .gain         (gain),
    .breakpoints  (breakpoints),
    .search_clear (search_clear),
    .stage_valid  (stage_valid),
    .stage_index  (stage_index),
    .stage_low    (stage_low),
    .stage_high   (stage_high),
    .post_start   (post_start),
    .occasion_num (occasion_num),
    .user_idx     (user_idx),
    .post_done    (post_done),
    .post_found   (post_found),
    .alias_rd     (alias_rd),
    .alias_index  (alias_index),
    .alias_data   (alias_data),
    .rq_push      (rq_push),
    .rq_data      (rq_data),
    .rq_full      (rq_full),
    .peak_delay   (peak_delay),
    .peak_gain    (peak_gain),
    .peak_kernel  (peak_kernel)
  );

  rebuilder #(.KERNEL_TAPS(KERNEL_TAPS)) u_rebuild (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .kernel_offsets (kernel_offsets),
    .kernel_taps    (kernel_taps),
    .peak_delay     (peak_delay),
    .peak_gain      (peak_gain),
    .peak_kernel    (peak_kernel),
    .rb_start       (rb_start),
    .rb_last_read   (rb_last_read),
    .rb_done        (rb_done),
    .mp_rd_resid    (mp_rd_resid),
    .mp_rd_ref      (mp_rd_ref),
    .mp_bin         (mp_bin),
    .mp_resid       (mp_resid),
    .mp_ref         (mp_ref),
    .mp_copy_we     (mp_copy_we),
    .mp_copy_bin    (mp_copy_bin),
    .mp_copy_data   (mp_copy_data),
    .engine_idle    (engine_idle),
    .ref_req        (ref_req),
    .ref_we         (ref_we),
    .ref_addr       (ref_addr),
    .ref_wdata      (ref_wdata),
    .ref_wmask      (ref_wmask),
    .ref_ack        (ref_ack),
    .ref_err        (ref_err),
    .ref_rdata      (ref_rdata)
  );

  report_queue u_rptq (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .rq_push   (rq_push),
    .rq_data   (rq_data),
    .rq_full   (rq_full),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data)
  );

endmodule
