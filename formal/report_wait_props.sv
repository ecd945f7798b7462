module report_wait_props (
  input logic clk,
  input logic rst_n,
  input logic occasion_start,
  input logic occasion_end,
  input logic load_abort,
  input logic rq_push,
  input logic rq_wait,
  input logic waited_flag,
  input logic waited_bit,
  input logic state_known,
  input logic sequencing,
  input logic posting,
  input logic post_start,
  input logic search_busy
);

  logic started = 1'b0;
  logic open;
  logic waiting;
  logic seen;
  logic written;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // reset until the first clock edge
  always_comb begin
    if (!started) begin
      start_in_reset: assume (!rst_n);
    end
  end

  // reference occasion
  // A wait in the cycle that finishes the occasion is counted here, although the
  // core's registered flag would miss it, so the bit check fails if one can occur.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      waiting <= 1'b0;
      seen <= 1'b0;
      written <= 1'b0;
    end else begin
      waiting <= rq_wait;
      if (occasion_start) begin
        open <= 1'b1;
      end else if (occasion_end || load_abort) begin
        open <= 1'b0;
      end
      seen <= (seen && !occasion_start) || rq_wait;
      if (occasion_end) begin
        written <= seen || rq_wait;
      end
    end
  end

  // report step
  always_comb begin
    no_push_while_waiting: assert (!(rq_push && rq_wait));
    wait_ends_in_push: assert (!waiting || rq_wait || rq_push);
    wait_in_occasion: assert (!rq_wait || open);
  end

  // waited bit
  always_comb begin
    waited_bit_written: assert (waited_bit == written);
  end

  // invariants that close the induction
  always_comb begin
    known_state: assert (state_known);
    open_while_sequencing: assert (open == sequencing);
    flag_follows_waits: assert (!open || waited_flag == seen);
    search_while_posting: assert (!search_busy || posting);
    search_starts_idle: assert (!post_start || posting && !search_busy);
  end

endmodule

bind seq_ctrl report_wait_props u_report_wait_props (
  .clk            (clk),
  .rst_n          (rst_n),
  .occasion_start (occasion_start),
  .occasion_end   (occasion_end),
  .load_abort     (load_abort),
  .rq_push        (sic_core.rq_push),
  .rq_wait        (rq_wait),
  .waited_flag    (waited),
  .waited_bit     (result[9]),
  .state_known    (state <= S_REBUILD),
  .sequencing     (state != S_IDLE),
  .posting        (state == S_POST),
  .post_start     (post_start),
  .search_busy    (sic_core.u_peak.busy)
);
