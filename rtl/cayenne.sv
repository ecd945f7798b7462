module cayenne #(
  parameter int KERNEL_TAPS = 1
) (
  input  logic         clk_core,
  input  logic         clk_smp,
  input  logic         clk_cfg,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,
  input  logic         rst_cfg_n,

  input  logic         smp_valid,
  input  logic         smp_sop,
  input  logic [11:0]  smp_i,
  input  logic [11:0]  smp_q,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks
  logic clk_core_occ;
  logic clk_smp_occ;
  logic clk_cfg_mux;
  logic core_rst_n;
  logic smp_rst_n;
  logic cfg_rst_n;

  occ u_occ_core (
    .fast_clk  (clk_core),
    .scan_clk  (clk_scan),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_core_occ)
  );

  occ u_occ_smp (
    .fast_clk  (clk_smp),
    .scan_clk  (clk_scan),
    .rst_n     (smp_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_smp_occ)
  );

  clk_mux u_cfg_clk_mux (
    .func_clk  (clk_cfg),
    .scan_clk  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_cfg_mux)
  );

  // resets
  logic core_rst_in_n;
  logic core_reset_level;
  logic smp_reset_level;

  assign core_rst_in_n = rst_core_n & rst_cfg_n;

  rst_sync u_rst_sync_core (
    .clk       (clk_core_occ),
    .rst_in_n  (core_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_rst_sync_smp (
    .clk       (clk_smp_occ),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  rst_sync u_rst_sync_cfg (
    .clk       (clk_cfg_mux),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  rst_level u_rst_level_core (
    .clk   (clk_core_occ),
    .rst_n (core_rst_n),
    .level (core_reset_level)
  );

  rst_level u_rst_level_smp (
    .clk   (clk_smp_occ),
    .rst_n (smp_rst_n),
    .level (smp_reset_level)
  );

  // configuration
  logic                        engine_en;
  logic                        front_en;
  logic [31:0]                 threshold;
  logic [3:0]                  max_users;
  logic [8:0]                  prefix_len;
  logic [5:0]                  taper_len;
  logic [8:0]                  fwd_scale;
  logic [8:0]                  inv_scale;
  logic [8:0]                  alias_offset;
  logic [15:0]                 gain;
  logic [7*16-1:0]             breakpoints;
  logic [8*4-1:0]              kernel_offsets;
  logic [8*KERNEL_TAPS*32-1:0] kernel_taps;
  logic [32*16-1:0]            taper;

  logic                        ref_req;
  logic                        ref_we;
  logic [8:0]                  ref_addr;
  logic [31:0]                 ref_wdata;
  logic [31:0]                 ref_wmask;
  logic                        ref_ack;
  logic                        ref_err;
  logic [31:0]                 ref_rdata;

  logic                        engine_idle;
  logic                        front_idle;
  logic [15:0]                 discarded_gray;
  logic [15:0]                 occasions_gray;
  logic [15:0]                 framing_errors_gray;
  logic [15:0]                 overflows_gray;

  cfg_regs #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_cfg (
    .clk                 (clk_cfg_mux),
    .rst_n               (cfg_rst_n),
    .test_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .engine_en           (engine_en),
    .front_en            (front_en),
    .threshold           (threshold),
    .max_users           (max_users),
    .prefix_len          (prefix_len),
    .taper_len           (taper_len),
    .fwd_scale           (fwd_scale),
    .inv_scale           (inv_scale),
    .alias_offset        (alias_offset),
    .gain                (gain),
    .breakpoints         (breakpoints),
    .kernel_offsets      (kernel_offsets),
    .kernel_taps         (kernel_taps),
    .taper               (taper),
    .ref_req             (ref_req),
    .ref_we              (ref_we),
    .ref_addr            (ref_addr),
    .ref_wdata           (ref_wdata),
    .ref_wmask           (ref_wmask),
    .ref_ack             (ref_ack),
    .ref_err             (ref_err),
    .ref_rdata           (ref_rdata),
    .engine_idle         (engine_idle),
    .core_reset_level    (core_reset_level),
    .front_idle          (front_idle),
    .smp_reset_level     (smp_reset_level),
    .discarded_gray      (discarded_gray),
    .occasions_gray      (occasions_gray),
    .framing_errors_gray (framing_errors_gray),
    .overflows_gray      (overflows_gray)
  );

  // sample front and buffer
  logic        buf_wr_en;
  logic [8:0]  buf_wr_addr;
  logic [31:0] buf_wr_data;
  logic        publish;
  logic        buf_full;
  logic        front_clear;
  logic        front_clear_ack;

  smp_front u_front (
    .clk                 (clk_smp_occ),
    .rst_n               (smp_rst_n),
    .test_en             (scan_en),
    .smp_valid           (smp_valid),
    .smp_sop             (smp_sop),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .front_en            (front_en),
    .prefix_len          (prefix_len),
    .taper_len           (taper_len),
    .taper_table         (taper),
    .wr_en               (buf_wr_en),
    .wr_addr             (buf_wr_addr),
    .wr_data             (buf_wr_data),
    .publish             (publish),
    .buf_full            (buf_full),
    .clear               (front_clear),
    .clear_ack           (front_clear_ack),
    .front_idle          (front_idle),
    .framing_errors_gray (framing_errors_gray),
    .overflows_gray      (overflows_gray)
  );

  logic        smp_reset_seen;
  logic        sym_ready;
  logic        sym_release;
  logic        buf_rd_en;
  logic [8:0]  buf_rd_addr;
  logic [31:0] buf_rd_data;

  smp_buffer u_sbuf (
    .smp_clk         (clk_smp_occ),
    .smp_rst_n       (smp_rst_n),
    .wr_en           (buf_wr_en),
    .wr_addr         (buf_wr_addr),
    .wr_data         (buf_wr_data),
    .publish         (publish),
    .buf_full        (buf_full),
    .front_clear     (front_clear),
    .front_clear_ack (front_clear_ack),
    .core_clk        (clk_core_occ),
    .core_rst_n      (core_rst_n),
    .smp_reset_level (smp_reset_level),
    .smp_reset_seen  (smp_reset_seen),
    .sym_ready       (sym_ready),
    .sym_release     (sym_release),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_addr     (buf_rd_addr),
    .buf_rd_data     (buf_rd_data)
  );

  // core
  sic_core #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_core (
    .clk            (clk_core_occ),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .sym_ready      (sym_ready),
    .smp_reset_seen (smp_reset_seen),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_addr    (buf_rd_addr),
    .buf_rd_data    (buf_rd_data),
    .sym_release    (sym_release),
    .engine_en      (engine_en),
    .threshold      (threshold),
    .max_users      (max_users),
    .fwd_scale      (fwd_scale),
    .inv_scale      (inv_scale),
    .alias_offset   (alias_offset),
    .gain           (gain),
    .breakpoints    (breakpoints),
    .kernel_offsets (kernel_offsets),
    .kernel_taps    (kernel_taps),
    .ref_req        (ref_req),
    .ref_we         (ref_we),
    .ref_addr       (ref_addr),
    .ref_wdata      (ref_wdata),
    .ref_wmask      (ref_wmask),
    .ref_ack        (ref_ack),
    .ref_err        (ref_err),
    .ref_rdata      (ref_rdata),
    .engine_idle    (engine_idle),
    .discarded_gray (discarded_gray),
    .occasions_gray (occasions_gray),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
