module cmul_round (
  input  logic               clk,
  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic signed [16:0] b_re,
  input  logic signed [16:0] b_im,
  output logic signed [17:0] p_re,
  output logic signed [17:0] p_im
);

  logic signed [16:0] a_re_q;
  logic signed [16:0] a_im_q;
  logic signed [16:0] b_re_q;
  logic signed [17:0] a_sum_q;
  logic signed [17:0] b_diff_q;
  logic signed [17:0] b_sum_q;

  logic signed [32:0] k1_q;
  logic signed [32:0] k2_q;
  logic signed [32:0] k3_q;

  logic signed [32:0] re_full;
  logic signed [32:0] im_full;

  // pre-adders
  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    a_sum_q <= 18'(a_re) + 18'(a_im);
    b_diff_q <= 18'(b_im) - 18'(b_re);
    b_sum_q <= 18'(b_re) + 18'(b_im);
  end

  // products, one full cycle each
  // operand magnitudes stay within 2**15 and 2**16, so every product and both results fit in 33 bits
  always_ff @(posedge clk) begin
    k1_q <= 33'(b_re_q * a_sum_q);
    k2_q <= 33'(a_re_q * b_diff_q);
    k3_q <= 33'(a_im_q * b_sum_q);
  end

  // recombine and round half up
  assign re_full = k1_q - k3_q + 33'sd16384;
  assign im_full = k1_q + k2_q + 33'sd16384;
  assign p_re = 18'(re_full >>> 15);
  assign p_im = 18'(im_full >>> 15);

endmodule
