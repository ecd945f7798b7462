module peak_search #(
  parameter int KERNEL_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [31:0]  threshold,
  input  logic [8:0]   alias_offset,
  input  logic [15:0]  gain,
  input  logic [7*16-1:0] breakpoints,

  input  logic         search_clear,
  input  logic         stage_valid,
  input  logic [7:0]   stage_index,
  input  logic [31:0]  stage_low,
  input  logic [31:0]  stage_high,

  input  logic         post_start,
  input  logic [3:0]   occasion_num,
  input  logic [2:0]   user_idx,
  output logic         post_done,
  output logic         post_found,

  output logic         alias_rd,
  output logic [8:0]   alias_index,
  input  logic [31:0]  alias_data,

  output logic         rq_push,
  output logic [63:0]  rq_data,
  input  logic         rq_full,

  output logic [8:0]   peak_delay,
  output logic [31:0]  peak_gain,
  output logic [2:0]   peak_kernel
);

  // steps count from post_start, and the maximum has settled by STEP_TEST even if the last stage output comes with it
  localparam logic [4:0] STEP_TEST = 5'd5;
  localparam logic [4:0] STEP_DECIDE = 5'd6;
  localparam logic [4:0] STEP_PLUS_READ = 5'd6;
  localparam logic [4:0] STEP_MINUS_READ = 5'd7;
  localparam logic [4:0] STEP_READS_END = 5'd8;
  localparam logic [4:0] STEP_PEAK_DATA = 5'd9;
  localparam logic [4:0] STEP_GAIN_RE = 5'd10;
  localparam logic [4:0] STEP_GAIN_IM = 5'd11;
  localparam logic [4:0] STEP_ROUND_RE = 5'd12;
  localparam logic [4:0] STEP_ROUND_IM = 5'd13;
  localparam logic [4:0] STEP_PLUS_MAG = 5'd13;
  localparam logic [4:0] STEP_MINUS_MAG = 5'd14;
  localparam logic [4:0] STEP_BREAK_FIRST = 5'd13;
  localparam logic [4:0] STEP_COMPARE_FIRST = 5'd15;
  localparam logic [4:0] STEP_COMPARE_LAST = 5'd21;
  localparam logic [4:0] STEP_REPORT = 5'd22;

  logic        in_valid_q;
  logic        square_valid_q;
  logic        sum_valid_q;
  logic        pick_valid_q;
  logic        busy;
  logic [4:0]  step_q;
  logic        found_q;
  logic        above;
  logic        gate_en;
  logic        dp_clk;

  logic [31:0] in_low_q;
  logic [31:0] in_high_q;
  logic [7:0]  in_index_q;
  logic [30:0] square_q [4];
  logic [7:0]  square_index_q;
  logic [31:0] mag_low_q;
  logic [31:0] mag_high_q;
  logic [7:0]  sum_index_q;
  logic [31:0] pick_mag_q;
  logic [8:0]  pick_index_q;
  logic [31:0] max_mag_q;
  logic [8:0]  max_index_q;

  logic [31:0] peak_value_q;
  logic [31:0] plus_mag_q;
  logic signed [32:0] imbalance_q;
  logic signed [15:0] mult_a_q;
  logic [31:0] mult_b_q;
  logic signed [47:0] product_q;
  logic signed [47:0] rounded;
  logic [2:0]  kernel_q;
  logic [15:0] gain_re_q;
  logic [15:0] gain_im_q;

  function automatic logic [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'h7fff;
    end
    if (value < -48'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sequence
  assign busy = step_q != '0;
  assign above = max_mag_q > threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      square_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      pick_valid_q <= 1'b0;
      step_q <= '0;
      found_q <= 1'b0;
      alias_rd <= 1'b0;
      alias_index <= '0;
    end else begin
      in_valid_q <= stage_valid;
      square_valid_q <= in_valid_q;
      sum_valid_q <= square_valid_q;
      pick_valid_q <= sum_valid_q;

      if (post_start) begin
        step_q <= 5'd1;
      end else if (busy && step_q != STEP_REPORT) begin
        step_q <= step_q + 5'd1;
      end
      if (post_done) begin
        step_q <= '0;
      end

      if (step_q == STEP_TEST) begin
        found_q <= above;
        alias_rd <= above;
        alias_index <= max_index_q;
      end
      if (step_q == STEP_PLUS_READ) begin
        alias_index <= max_index_q + alias_offset;
      end
      if (step_q == STEP_MINUS_READ) begin
        alias_index <= max_index_q - alias_offset;
      end
      if (step_q == STEP_READS_END) begin
        alias_rd <= 1'b0;
      end
    end
  end

  assign rq_push = step_q == STEP_REPORT && !rq_full;
  assign post_done = (step_q == STEP_DECIDE && !found_q) || rq_push;
  assign post_found = found_q;

  assign gate_en = stage_valid || in_valid_q || square_valid_q || sum_valid_q || pick_valid_q || busy
                || search_clear;

  clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (dp_clk)
  );

  // magnitudes, alias words enter in place of the low output
  always_ff @(posedge dp_clk) begin
    in_low_q <= busy ? alias_data : stage_low;
    in_high_q <= stage_high;
    in_index_q <= stage_index;
  end

  always_ff @(posedge dp_clk) begin
    square_q[0] <= 31'(signed'(in_low_q[31:16]) * signed'(in_low_q[31:16]));
    square_q[1] <= 31'(signed'(in_low_q[15:0]) * signed'(in_low_q[15:0]));
    square_q[2] <= 31'(signed'(in_high_q[31:16]) * signed'(in_high_q[31:16]));
    square_q[3] <= 31'(signed'(in_high_q[15:0]) * signed'(in_high_q[15:0]));
    square_index_q <= in_index_q;
  end

  always_ff @(posedge dp_clk) begin
    mag_low_q <= 32'(square_q[0]) + 32'(square_q[1]);
    mag_high_q <= 32'(square_q[2]) + 32'(square_q[3]);
    sum_index_q <= square_index_q;
  end

  // running maximum, the lower delay wins a tie
  always_ff @(posedge dp_clk) begin
    if (mag_high_q > mag_low_q) begin
      pick_mag_q <= mag_high_q;
      pick_index_q <= {1'b1, sum_index_q};
    end else begin
      pick_mag_q <= mag_low_q;
      pick_index_q <= {1'b0, sum_index_q};
    end
  end

  always_ff @(posedge dp_clk) begin
    if (search_clear) begin
      max_mag_q <= '0;
      max_index_q <= '1;
    end else if (pick_valid_q) begin
      if (pick_mag_q > max_mag_q || (pick_mag_q == max_mag_q && pick_index_q < max_index_q)) begin
        max_mag_q <= pick_mag_q;
        max_index_q <= pick_index_q;
      end
    end
  end

  // alias imbalance
  always_ff @(posedge dp_clk) begin
    if (step_q == STEP_PEAK_DATA) begin
      peak_value_q <= alias_data;
    end
    if (step_q == STEP_PLUS_MAG) begin
      plus_mag_q <= mag_low_q;
    end
    if (step_q == STEP_MINUS_MAG) begin
      imbalance_q <= signed'(33'(plus_mag_q)) - signed'(33'(mag_low_q));
    end
  end

  // shared multiplier for the gain and the breakpoints
  always_ff @(posedge dp_clk) begin
    if (step_q == STEP_GAIN_RE) begin
      mult_a_q <= peak_value_q[31:16];
      mult_b_q <= 32'(gain);
    end
    if (step_q == STEP_GAIN_IM) begin
      mult_a_q <= peak_value_q[15:0];
      mult_b_q <= 32'(gain);
    end
    for (int j = 0; j < 7; j++) begin
      if (step_q == STEP_BREAK_FIRST + 5'(j)) begin
        mult_a_q <= breakpoints[16*j +: 16];
        mult_b_q <= max_mag_q;
      end
    end
    product_q <= 48'(mult_a_q * signed'({1'b0, mult_b_q}));
  end

  assign rounded = (product_q + 48'sd2048) >>> 12;

  always_ff @(posedge dp_clk) begin
    if (step_q == STEP_ROUND_RE) begin
      gain_re_q <= sat16(rounded);
    end
    if (step_q == STEP_ROUND_IM) begin
      gain_im_q <= sat16(rounded);
    end
  end

  // kernel index, one breakpoint per step
  always_ff @(posedge dp_clk) begin
    if (step_q == STEP_TEST) begin
      kernel_q <= '0;
    end else if (step_q >= STEP_COMPARE_FIRST && step_q <= STEP_COMPARE_LAST) begin
      if (signed'({imbalance_q, 15'd0}) >= product_q) begin
        kernel_q <= kernel_q + 3'd1;
      end
    end
  end

  assign rq_data = {occasion_num, user_idx, max_index_q, kernel_q, max_mag_q[31:19], gain_re_q, gain_im_q};
  assign peak_delay = max_index_q;
  assign peak_gain = {gain_re_q, gain_im_q};
  assign peak_kernel = kernel_q;

endmodule
