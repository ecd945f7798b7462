module bfly_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [8:0]   fwd_scale,
  input  logic [8:0]   inv_scale,

  input  logic         load_start,
  input  logic         load_abort,
  input  logic         fwd_start,
  input  logic         mult_start,
  input  logic         mult_copy,
  input  logic         inv_start,
  output logic         op_done,

  output logic         buf_rd_en,
  output logic [8:0]   buf_rd_addr,
  input  logic [31:0]  buf_rd_data,

  output logic         mp_rd_resid,
  output logic         mp_rd_ref,
  output logic [8:0]   mp_bin,
  input  logic [31:0]  mp_resid,
  input  logic [31:0]  mp_ref,
  output logic         mp_copy_we,
  output logic [8:0]   mp_copy_bin,
  output logic [31:0]  mp_copy_data,

  output logic         stage_valid,
  output logic [7:0]   stage_index,
  output logic [31:0]  stage_low,
  output logic [31:0]  stage_high,

  input  logic         alias_rd,
  input  logic [8:0]   alias_index,
  output logic [31:0]  alias_data
);

  // Cycles from generating an item to its read data and to its result, each
  // registered together with the write request, and the count at which a
  // pass registers its last write. A stage lasts 256 + 8 cycles because the
  // next stage reads the pair that this one is still writing.
  localparam int DATA_LATENCY = 4;
  localparam int PIPE_LATENCY = 8;
  localparam logic [9:0] LOAD_LAST = 10'(511 + DATA_LATENCY);
  localparam logic [9:0] MULT_LAST = 10'(511 + PIPE_LATENCY);
  localparam logic [9:0] STAGE_LAST = 10'(255 + PIPE_LATENCY);

  logic               gclk;

  logic               running;
  logic               mode_load;
  logic               mode_mult;
  logic               mode_bfly;
  logic               mode_inv;
  logic               mode_copy;
  logic [3:0]         stage;
  logic [9:0]         count;
  logic [7:0]         issued;
  logic [7:0]         twiddle_n;

  logic               start;
  logic               is_load;
  logic               is_mult;
  logic               is_bfly;
  logic               is_copy;
  logic               generate_item;
  logic               write_item;
  logic               last_write;
  logic [8:0]         span_bit;
  logic [7:0]         low_mask;
  logic [7:0]         twiddle_step;
  logic               scale;

  logic [7:0]         read_lower;
  logic [7:0]         read_upper;
  logic               read_parity;
  logic [3:0]         read_req;
  logic [7:0]         read_addr_even;
  logic [7:0]         read_addr_odd;
  logic [3:0]         read_parity_pipe;
  logic [2:0]         alias_parity_pipe;

  logic [8:0]         write_index;
  logic [7:0]         write_lower;
  logic [7:0]         write_upper;
  logic [7:0]         write_reversed;
  logic               write_parity;
  logic [3:0]         write_req;
  logic [7:0]         write_addr_even;
  logic [7:0]         write_addr_odd;
  logic               write_swap;

  logic [3:0]         work_rd_req;
  logic [7:0]         work_rd_addr_even;
  logic [7:0]         work_rd_addr_odd;
  logic [31:0]        work_wr_data_even;
  logic [31:0]        work_wr_data_odd;
  logic [31:0]        work_rd_data [4];

  logic [31:0]        bank_even;
  logic [31:0]        bank_odd;
  logic [31:0]        operand_lower;
  logic [31:0]        operand_upper;
  logic [31:0]        residual;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [17:0] p_re;
  logic signed [17:0] p_im;
  logic signed [17:0] t_re;
  logic signed [17:0] t_im;
  logic [31:0]        lower_delay [4];
  logic [31:0]        result_lower;
  logic [31:0]        result_upper;
  logic [31:0]        next_lower;
  logic [31:0]        next_upper;

  // word of the lower index, which is the item with a zero put in at the span bit
  function automatic logic [7:0] lower_word(input logic [7:0] item, input logic [7:0] mask);
    lower_word = (item & ~mask) | {1'b0, item[7:1] & mask[7:1]};
  endfunction

  function automatic logic [15:0] sat16(input logic signed [19:0] x);
    if (x > 20'sd32767) begin
      sat16 = 16'h7fff;
    end else if (x < -20'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = x[15:0];
    end
  endfunction

  function automatic logic [15:0] butterfly(input logic signed [15:0] v, input logic signed [17:0] t,
                                            input logic subtract, input logic halve);
    logic signed [19:0] x;
    x = subtract ? 20'(v) - 20'(t) : 20'(v) + 20'(t);
    x = x + 20'(halve);
    x = halve ? x >>> 1 : x;
    butterfly = sat16(x);
  endfunction

  clk_gate u_gate (
    .clk     (clk),
    .en      (running),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // operation and stage counters
  assign start = load_start | fwd_start | mult_start | inv_start;
  assign is_load = load_start | mode_load;
  assign is_mult = mult_start | mode_mult;
  assign is_bfly = fwd_start | inv_start | mode_bfly;
  assign is_copy = mult_start ? mult_copy : mode_copy;
  assign generate_item = (start | running) & (is_bfly ? count[9:8] == 2'd0 : !count[9]);
  assign write_item = running & (mode_load ? issued[DATA_LATENCY-1] : issued[PIPE_LATENCY-1]);

  always_comb begin
    if (mode_load) begin
      last_write = count == LOAD_LAST;
    end else if (mode_mult) begin
      last_write = count == MULT_LAST;
    end else begin
      last_write = count == STAGE_LAST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      mode_load <= 1'b0;
      mode_mult <= 1'b0;
      mode_bfly <= 1'b0;
      mode_inv <= 1'b0;
      mode_copy <= 1'b0;
      stage <= 4'd0;
      count <= 10'd0;
      issued <= 8'd0;
      op_done <= 1'b0;
    end else begin
      op_done <= 1'b0;
      issued <= {issued[6:0], generate_item};
      if (load_abort && mode_load) begin
        running <= 1'b0;
        mode_load <= 1'b0;
        count <= 10'd0;
        issued <= 8'd0;
      end else if (start) begin
        running <= 1'b1;
        mode_load <= load_start;
        mode_mult <= mult_start;
        mode_bfly <= fwd_start | inv_start;
        mode_inv <= inv_start;
        mode_copy <= mult_copy;
        count <= 10'd1;
      end else if (running) begin
        if (last_write && (!mode_bfly || stage == 4'd8)) begin
          running <= 1'b0;
          mode_load <= 1'b0;
          mode_mult <= 1'b0;
          mode_bfly <= 1'b0;
          mode_inv <= 1'b0;
          stage <= 4'd0;
          count <= 10'd0;
          issued <= 8'd0;
          op_done <= 1'b1;
        end else if (last_write && mode_bfly) begin
          stage <= stage + 4'd1;
          count <= 10'd0;
        end else begin
          count <= count + 10'd1;
        end
      end
    end
  end

  // stage geometry
  assign span_bit = 9'd1 << stage;
  assign low_mask = span_bit[7:0] - 8'd1;
  assign twiddle_step = 8'(9'd256 >> stage);
  assign scale = |((mode_inv ? inv_scale : fwd_scale) & span_bit);

  // read issue
  assign read_lower = is_bfly ? lower_word(count[7:0], low_mask) : count[8:1];
  assign read_upper = read_lower | span_bit[8:1];
  assign read_parity = is_bfly ? ^count[7:0] : ^count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 4'd0;
      buf_rd_en <= 1'b0;
      mp_rd_resid <= 1'b0;
      mp_rd_ref <= 1'b0;
    end else begin
      read_req[0] <= generate_item & is_bfly & !stage[0];
      read_req[1] <= generate_item & is_bfly & !stage[0];
      read_req[2] <= generate_item & (is_bfly & stage[0] | is_mult & is_copy & !read_parity);
      read_req[3] <= generate_item & (is_bfly & stage[0] | is_mult & is_copy & read_parity);
      buf_rd_en <= generate_item & is_load;
      mp_rd_resid <= generate_item & is_mult & !is_copy;
      mp_rd_ref <= generate_item & is_mult;

      // one request per macro and cycle
      for (int macro = 0; macro < 4; macro++) begin
        assert (!(work_rd_req[macro] && write_req[macro]));
      end
      assert (!(alias_rd && (read_req[2] || read_req[3])));
      assert (!(start && running));
    end
  end

  always_ff @(posedge clk) begin
    read_addr_even <= read_parity ? read_upper : read_lower;
    read_addr_odd <= read_parity ? read_lower : read_upper;
    read_parity_pipe <= {read_parity_pipe[2:0], read_parity};
    buf_rd_addr <= count[8:0];
    mp_bin <= count[8:0];
    alias_parity_pipe <= {alias_parity_pipe[1:0], ^alias_index};
  end

  // twiddle index, one cycle behind the read issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_n <= 8'd0;
    end else if (issued[1] && mode_bfly) begin
      twiddle_n <= twiddle_n + twiddle_step;
    end
  end

  twiddle_rom u_twiddle (
    .clk     (gclk),
    .n       (twiddle_n),
    .inverse (mode_inv),
    .w_re    (twiddle_re),
    .w_im    (twiddle_im)
  );

  // operands
  assign bank_even = mode_bfly && !stage[0] ? work_rd_data[0] : work_rd_data[2];
  assign bank_odd = mode_bfly && !stage[0] ? work_rd_data[1] : work_rd_data[3];
  assign operand_lower = read_parity_pipe[3] ? bank_odd : bank_even;
  assign operand_upper = read_parity_pipe[3] ? bank_even : bank_odd;
  assign residual = mode_copy ? operand_lower : mp_resid;

  always_ff @(posedge gclk) begin
    if (mode_bfly) begin
      a_re <= 17'(twiddle_re);
      a_im <= 17'(twiddle_im);
      b_re <= 17'($signed(operand_upper[31:16]));
      b_im <= 17'($signed(operand_upper[15:0]));
    end else begin
      a_re <= 17'($signed(residual[31:16]));
      a_im <= 17'($signed(residual[15:0]));
      b_re <= 17'($signed(mp_ref[31:16]));
      b_im <= -17'($signed(mp_ref[15:0]));
    end
    lower_delay[0] <= operand_lower;
    lower_delay[1] <= lower_delay[0];
    lower_delay[2] <= lower_delay[1];
    lower_delay[3] <= lower_delay[2];
  end

  cmul_round u_cmul (
    .clk  (gclk),
    .a_re (a_re),
    .a_im (a_im),
    .b_re (b_re),
    .b_im (b_im),
    .p_re (p_re),
    .p_im (p_im)
  );

  // The product is registered once more, so that the add, scale and
  // saturation below get a cycle of their own.
  always_ff @(posedge gclk) begin
    t_re <= p_re;
    t_im <= p_im;
  end

  // sum, difference and product results
  always_comb begin
    if (mode_load) begin
      next_lower = buf_rd_data;
      next_upper = buf_rd_data;
    end else if (mode_mult) begin
      next_lower = {sat16(20'(t_re)), sat16(20'(t_im))};
      next_upper = next_lower;
    end else begin
      next_lower[31:16] = butterfly($signed(lower_delay[3][31:16]), t_re, 1'b0, scale);
      next_lower[15:0] = butterfly($signed(lower_delay[3][15:0]), t_im, 1'b0, scale);
      next_upper[31:16] = butterfly($signed(lower_delay[3][31:16]), t_re, 1'b1, scale);
      next_upper[15:0] = butterfly($signed(lower_delay[3][15:0]), t_im, 1'b1, scale);
    end
  end

  always_ff @(posedge gclk) begin
    result_lower <= next_lower;
    result_upper <= next_upper;
  end

  // write issue
  assign write_index = count[8:0] - (mode_load ? 9'(DATA_LATENCY) : 9'(PIPE_LATENCY));
  assign write_lower = lower_word(write_index[7:0], low_mask);
  assign write_upper = write_lower | span_bit[8:1];
  assign write_parity = mode_bfly ? ^write_index[7:0] : ^write_index;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      write_reversed[bit_index] = write_index[7 - bit_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req <= 4'd0;
      mp_copy_we <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      write_req[0] <= write_item & (mode_bfly ? stage[0] : !write_parity);
      write_req[1] <= write_item & (mode_bfly ? stage[0] : write_parity);
      write_req[2] <= write_item & mode_bfly & !stage[0];
      write_req[3] <= write_item & mode_bfly & !stage[0];
      mp_copy_we <= issued[DATA_LATENCY-1] & mode_mult & mode_copy;
      stage_valid <= write_item & mode_bfly & mode_inv & stage == 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (mode_bfly) begin
      write_addr_even <= write_parity ? write_upper : write_lower;
      write_addr_odd <= write_parity ? write_lower : write_upper;
    end else begin
      write_addr_even <= write_reversed;
      write_addr_odd <= write_reversed;
    end
    write_swap <= write_parity;
    mp_copy_bin <= count[8:0] - 9'(DATA_LATENCY);
    stage_index <= write_index[7:0];
  end

  assign mp_copy_data = {a_re[15:0], a_im[15:0]};
  assign stage_low = result_lower;
  assign stage_high = result_upper;

  // work banks
  assign work_rd_req[0] = read_req[0];
  assign work_rd_req[1] = read_req[1];
  assign work_rd_req[2] = read_req[2] | alias_rd;
  assign work_rd_req[3] = read_req[3] | alias_rd;
  assign work_rd_addr_even = alias_rd ? alias_index[8:1] : read_addr_even;
  assign work_rd_addr_odd = alias_rd ? alias_index[8:1] : read_addr_odd;
  assign work_wr_data_even = write_swap ? result_upper : result_lower;
  assign work_wr_data_odd = write_swap ? result_lower : result_upper;
  assign alias_data = alias_parity_pipe[2] ? work_rd_data[3] : work_rd_data[2];

  sram_1p_256x32 #(.MASKED(1'b0)) u_work0 (
    .clk     (clk),
    .rd_req  (work_rd_req[0]),
    .rd_addr (work_rd_addr_even),
    .wr_req  (write_req[0]),
    .wr_addr (write_addr_even),
    .wr_data (work_wr_data_even),
    .wr_mask ('1),
    .rd_data (work_rd_data[0])
  );

  sram_1p_256x32 #(.MASKED(1'b0)) u_work1 (
    .clk     (clk),
    .rd_req  (work_rd_req[1]),
    .rd_addr (work_rd_addr_odd),
    .wr_req  (write_req[1]),
    .wr_addr (write_addr_odd),
    .wr_data (work_wr_data_odd),
    .wr_mask ('1),
    .rd_data (work_rd_data[1])
  );

  sram_1p_256x32 #(.MASKED(1'b0)) u_work2 (
    .clk     (clk),
    .rd_req  (work_rd_req[2]),
    .rd_addr (work_rd_addr_even),
    .wr_req  (write_req[2]),
    .wr_addr (write_addr_even),
    .wr_data (work_wr_data_even),
    .wr_mask ('1),
    .rd_data (work_rd_data[2])
  );

  sram_1p_256x32 #(.MASKED(1'b0)) u_work3 (
    .clk     (clk),
    .rd_req  (work_rd_req[3]),
    .rd_addr (work_rd_addr_odd),
    .wr_req  (write_req[3]),
    .wr_addr (write_addr_odd),
    .wr_data (work_wr_data_odd),
    .wr_mask ('1),
    .rd_data (work_rd_data[3])
  );

endmodule
