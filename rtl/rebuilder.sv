module rebuilder #(
  parameter int KERNEL_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [8*4-1:0]  kernel_offsets,
  input  logic [8*KERNEL_TAPS*32-1:0] kernel_taps,
  input  logic [8:0]   peak_delay,
  input  logic [31:0]  peak_gain,
  input  logic [2:0]   peak_kernel,

  input  logic         rb_start,
  output logic         rb_last_read,
  output logic         rb_done,

  input  logic         mp_rd_resid,
  input  logic         mp_rd_ref,
  input  logic [8:0]   mp_bin,
  output logic [31:0]  mp_resid,
  output logic [31:0]  mp_ref,
  input  logic         mp_copy_we,
  input  logic [8:0]   mp_copy_bin,
  input  logic [31:0]  mp_copy_data,

  input  logic         engine_idle,
  input  logic         ref_req,
  input  logic         ref_we,
  input  logic [8:0]   ref_addr,
  input  logic [31:0]  ref_wdata,
  input  logic [31:0]  ref_wmask,
  output logic         ref_ack,
  output logic         ref_err,
  output logic [31:0]  ref_rdata
);

  // schedule by count: prelude at COUNT_FIRST, reference reads from -KERNEL_TAPS, bin k read at k and written at k + 9
  localparam logic [9:0] COUNT_FIRST = 10'(-(KERNEL_TAPS + 1));
  localparam logic [9:0] COUNT_TAPS_READY = 10'(1 - KERNEL_TAPS);
  localparam logic [9:0] COUNT_REF_LAST = 10'd510;
  localparam logic [9:0] COUNT_READ_LAST = 10'd511;
  localparam logic [9:0] COUNT_WRITE_FIRST = 10'd8;
  localparam logic [9:0] COUNT_WRITE_LAST = 10'd520;

  logic        active_q;
  logic [9:0]  count_q;
  logic        ref_run_q;
  logic        wr_run_q;
  logic [8:0]  ref_bin_q;
  logic        prelude;
  logic        taps_ready;
  logic        rd_run;
  logic [8:0]  wr_bin;

  logic        dp_clk;

  logic signed [3:0]  offset;
  logic [8:0]  start_bin;

  logic [8:0]  twiddle_index_q;
  logic [6:0]  fold_index_q;
  logic        swap_q;
  logic        neg_re_q;
  logic        neg_im_q;
  logic [6:0]  fold_low;
  logic        fold_high;
  logic [14:0] rom_cos;
  logic [14:0] rom_sin;
  logic [15:0] mag_re;
  logic [15:0] mag_im;
  logic signed [15:0] w_re_q;
  logic signed [15:0] w_im_q;

  logic signed [17:0] ramp_re;
  logic signed [17:0] ramp_im;
  logic [31:0] p_line_q [KERNEL_TAPS];

  logic [31:0] h_q [KERNEL_TAPS];
  logic signed [17:0] conv_re [KERNEL_TAPS];
  logic signed [17:0] conv_im [KERNEL_TAPS];
  logic signed [17:0] y_re_q [KERNEL_TAPS];
  logic signed [17:0] y_im_q [KERNEL_TAPS];

  logic [31:0] r_line_q [4];
  logic signed [20:0] diff_re;
  logic signed [20:0] diff_im;
  logic [31:0] wdata_q;

  logic [31:0] resid_rd_data [2];
  logic [31:0] ref_rd_data [2];
  logic        resid_rd_bank;
  logic [3:0]  resid_bank_q;
  logic        ref_rd_bank;
  logic [2:0]  ref_bank_q;
  logic [7:0]  resid_rd_word;
  logic [7:0]  resid_wr_word;
  logic [31:0] resid_wr_data;
  logic [7:0]  ref_rd_word;
  logic [1:0]  resid_rd_req;
  logic [1:0]  resid_wr_req;
  logic [1:0]  ref_rd_req;
  logic [1:0]  ref_wr_req;

  logic        ref_seen_q;
  logic [4:0]  ref_quiet_q;
  logic        ref_new;
  logic        ref_go;
  logic [2:0]  ref_pend_q;
  logic        ref_refused_q;

  function automatic logic [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic at_most_one(input logic [3:0] requests);
    return (requests & (requests - 4'd1)) == 4'd0;
  endfunction

  // rebuild sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      count_q <= '0;
      ref_run_q <= 1'b0;
      wr_run_q <= 1'b0;
      ref_bin_q <= '0;
    end else begin
      if (rb_start) begin
        active_q <= 1'b1;
        count_q <= COUNT_FIRST;
      end else if (active_q) begin
        count_q <= count_q + 10'd1;
      end
      if (rb_done) begin
        active_q <= 1'b0;
      end

      if (prelude) begin
        ref_run_q <= 1'b1;
        ref_bin_q <= start_bin;
      end else if (ref_run_q) begin
        ref_bin_q <= ref_bin_q + 9'd1;
      end
      if (ref_run_q && count_q == COUNT_REF_LAST) begin
        ref_run_q <= 1'b0;
      end

      if (active_q && count_q == COUNT_WRITE_FIRST) begin
        wr_run_q <= 1'b1;
      end
      if (rb_done) begin
        wr_run_q <= 1'b0;
      end
    end
  end

  assign prelude = active_q && count_q == COUNT_FIRST;
  assign taps_ready = active_q && count_q == COUNT_TAPS_READY;
  assign rd_run = active_q && !count_q[9];
  assign wr_bin = count_q[8:0] - 9'd9;
  assign rb_last_read = active_q && count_q == COUNT_READ_LAST;
  assign rb_done = wr_run_q && count_q == COUNT_WRITE_LAST;

  assign offset = kernel_offsets[4*32'(peak_kernel) +: 4];
  assign start_bin = -9'(offset) - 9'(KERNEL_TAPS - 1);

  clk_gate u_gate (
    .clk     (clk),
    .en      (active_q),
    .test_en (test_en),
    .gclk    (dp_clk)
  );

  // twiddle index and octant fold
  assign fold_low = twiddle_index_q[6:0];
  assign fold_high = fold_low > 7'd64;

  always_ff @(posedge dp_clk) begin
    twiddle_index_q <= 9'(ref_bin_q * peak_delay);
    fold_index_q <= fold_high ? 7'(8'd128 - 8'(fold_low)) : fold_low;
    swap_q <= fold_high ^ twiddle_index_q[7];
    neg_re_q <= twiddle_index_q[8] ^ twiddle_index_q[7];
    neg_im_q <= !twiddle_index_q[8];
  end

  ramp_rom u_rom (
    .index  (fold_index_q),
    .cosine (rom_cos),
    .sine   (rom_sin)
  );

  assign mag_re = {1'b0, swap_q ? rom_sin : rom_cos};
  assign mag_im = {1'b0, swap_q ? rom_cos : rom_sin};

  always_ff @(posedge dp_clk) begin
    w_re_q <= neg_re_q ? -mag_re : mag_re;
    w_im_q <= neg_im_q ? -mag_im : mag_im;
  end

  // phase ramp
  cmul_round u_ramp (
    .clk  (dp_clk),
    .a_re (17'(signed'(mp_ref[31:16]))),
    .a_im (17'(signed'(mp_ref[15:0]))),
    .b_re (17'(w_re_q)),
    .b_im (17'(w_im_q)),
    .p_re (ramp_re),
    .p_im (ramp_im)
  );

  always_ff @(posedge dp_clk) begin
    p_line_q[0] <= {sat16(21'(ramp_re)), sat16(21'(ramp_im))};
    for (int t = 1; t < KERNEL_TAPS; t++) begin
      p_line_q[t] <= p_line_q[t-1];
    end
  end

  // gain times kernel taps in the prelude, then the convolution
  for (genvar t = 0; t < KERNEL_TAPS; t++) begin : g_tap
    logic [31:0] tap;
    logic [31:0] a_word;
    logic [31:0] b_word;

    assign tap = kernel_taps[(KERNEL_TAPS*32'(peak_kernel) + t)*32 +: 32];
    assign a_word = prelude ? peak_gain : h_q[t];
    assign b_word = prelude ? tap : p_line_q[t];

    cmul_round u_conv (
      .clk  (dp_clk),
      .a_re (17'(signed'(a_word[31:16]))),
      .a_im (17'(signed'(a_word[15:0]))),
      .b_re (17'(signed'(b_word[31:16]))),
      .b_im (17'(signed'(b_word[15:0]))),
      .p_re (conv_re[t]),
      .p_im (conv_im[t])
    );

    always_ff @(posedge dp_clk) begin
      if (taps_ready) begin
        h_q[t] <= {sat16(21'(conv_re[t])), sat16(21'(conv_im[t]))};
      end
      y_re_q[t] <= conv_re[t];
      y_im_q[t] <= conv_im[t];
    end
  end

  // residual delay and subtract
  // the residual word is taken from the output register of its macro one cycle late, since the next read of that bank
  // follows two cycles later, in the tail too, where the write-back holds the other bank
  always_ff @(posedge dp_clk) begin
    r_line_q[0] <= resid_rd_data[resid_bank_q[3]];
    for (int i = 1; i < 4; i++) begin
      r_line_q[i] <= r_line_q[i-1];
    end
  end

  always_comb begin
    diff_re = 21'(signed'(r_line_q[3][31:16]));
    diff_im = 21'(signed'(r_line_q[3][15:0]));
    for (int t = 0; t < KERNEL_TAPS; t++) begin
      diff_re = diff_re - 21'(y_re_q[t]);
      diff_im = diff_im - 21'(y_im_q[t]);
    end
  end

  always_ff @(posedge dp_clk) begin
    wdata_q <= {sat16(diff_re), sat16(diff_im)};
  end

  // reference access from the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_seen_q <= 1'b0;
      ref_quiet_q <= '0;
      ref_pend_q <= '0;
      ref_refused_q <= 1'b0;
      ref_ack <= 1'b0;
      ref_err <= 1'b0;
      ref_rdata <= '0;
    end else begin
      ref_seen_q <= ref_req;
      if (!ref_quiet_q[4]) begin
        ref_quiet_q <= ref_quiet_q + 5'd1;
      end
      ref_pend_q <= {ref_pend_q[1:0], ref_new};
      if (ref_new) begin
        ref_refused_q <= !engine_idle;
      end
      if (ref_pend_q[2]) begin
        ref_ack <= !ref_ack;
        ref_err <= ref_refused_q;
        if (!ref_we && !ref_refused_q) begin
          ref_rdata <= mp_ref;
        end
      end
    end
  end

  // Requests are only tracked for sixteen cycles after reset. The host side sees
  // the stretched core reset level within that time and returns its toggle to 0;
  // acting on that change would answer its next access with stale data.
  assign ref_new = ref_quiet_q[4] && ref_req != ref_seen_q;
  assign ref_go = ref_new && engine_idle;

  // macro requests
  assign resid_rd_bank = rd_run ? count_q[0] : mp_bin[0];
  assign resid_rd_word = rd_run ? count_q[8:1] : mp_bin[8:1];
  assign resid_wr_word = wr_run_q ? wr_bin[8:1] : mp_copy_bin[8:1];
  assign resid_wr_data = wr_run_q ? wdata_q : mp_copy_data;
  assign ref_rd_bank = ref_run_q ? ref_bin_q[0] : ref_go ? ref_addr[0] : mp_bin[0];
  assign ref_rd_word = ref_run_q ? ref_bin_q[8:1] : ref_go ? ref_addr[8:1] : mp_bin[8:1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic rebuild_rd;
    logic rebuild_wr;
    logic engine_rd;
    logic engine_wr;

    assign rebuild_rd = rd_run && count_q[0] == 1'(b);
    assign rebuild_wr = wr_run_q && wr_bin[0] == 1'(b);
    assign engine_rd = mp_rd_resid && mp_bin[0] == 1'(b);
    assign engine_wr = mp_copy_we && mp_copy_bin[0] == 1'(b);

    assign resid_rd_req[b] = rebuild_rd || engine_rd;
    assign resid_wr_req[b] = rebuild_wr || engine_wr;
    assign ref_rd_req[b] = (ref_run_q && ref_bin_q[0] == 1'(b)) || (mp_rd_ref && mp_bin[0] == 1'(b))
                         || (ref_go && !ref_we && ref_addr[0] == 1'(b));
    assign ref_wr_req[b] = ref_go && ref_we && ref_addr[0] == 1'(b);

    always_ff @(posedge clk) begin
      assert (at_most_one({rebuild_rd, rebuild_wr, engine_rd, engine_wr}));
    end
  end

  sram_1p_256x32 #(.MASKED(1'b0)) u_resid0 (
    .clk     (clk),
    .rd_req  (resid_rd_req[0]),
    .rd_addr (resid_rd_word),
    .wr_req  (resid_wr_req[0]),
    .wr_addr (resid_wr_word),
    .wr_data (resid_wr_data),
    .wr_mask ('1),
    .rd_data (resid_rd_data[0])
  );

  sram_1p_256x32 #(.MASKED(1'b0)) u_resid1 (
    .clk     (clk),
    .rd_req  (resid_rd_req[1]),
    .rd_addr (resid_rd_word),
    .wr_req  (resid_wr_req[1]),
    .wr_addr (resid_wr_word),
    .wr_data (resid_wr_data),
    .wr_mask ('1),
    .rd_data (resid_rd_data[1])
  );

  sram_1p_256x32 #(.MASKED(1'b1)) u_ref0 (
    .clk     (clk),
    .rd_req  (ref_rd_req[0]),
    .rd_addr (ref_rd_word),
    .wr_req  (ref_wr_req[0]),
    .wr_addr (ref_addr[8:1]),
    .wr_data (ref_wdata),
    .wr_mask (ref_wmask),
    .rd_data (ref_rd_data[0])
  );

  sram_1p_256x32 #(.MASKED(1'b1)) u_ref1 (
    .clk     (clk),
    .rd_req  (ref_rd_req[1]),
    .rd_addr (ref_rd_word),
    .wr_req  (ref_wr_req[1]),
    .wr_addr (ref_addr[8:1]),
    .wr_data (ref_wdata),
    .wr_mask (ref_wmask),
    .rd_data (ref_rd_data[1])
  );

  // read data steering, three cycles after the request
  always_ff @(posedge clk) begin
    resid_bank_q <= {resid_bank_q[2:0], resid_rd_bank};
    ref_bank_q <= {ref_bank_q[1:0], ref_rd_bank};
  end

  assign mp_resid = resid_rd_data[resid_bank_q[2]];
  assign mp_ref = ref_rd_data[ref_bank_q[2]];

  // a pair shares its addresses, so requesters on its two macros also collide
  always_ff @(posedge clk) begin
    assert (!(rd_run && mp_rd_resid));
    assert (!(wr_run_q && mp_copy_we));
    assert (at_most_one({1'b0, ref_run_q, mp_rd_ref, ref_go}));
  end

endmodule
