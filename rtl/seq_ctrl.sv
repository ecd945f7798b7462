module seq_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         sym_ready,
  input  logic         smp_reset_seen,
  output logic         sym_release,

  input  logic         engine_en,
  input  logic [31:0]  threshold,
  input  logic [3:0]   max_users,
  output logic [31:0]  occasion_threshold,
  output logic         engine_idle,
  output logic [15:0]  discarded_gray,
  output logic [15:0]  occasions_gray,

  output logic         load_start,
  output logic         load_abort,
  output logic         fwd_start,
  output logic         mult_start,
  output logic         mult_copy,
  output logic         inv_start,
  input  logic         op_done,

  output logic         search_clear,
  output logic         post_start,
  output logic [3:0]   occasion_num,
  output logic [2:0]   user_idx,
  input  logic         post_done,
  input  logic         post_found,

  output logic         rb_start,
  input  logic         rb_last_read,
  input  logic         rb_done
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOAD,
    S_FWD,
    S_MULT,
    S_INV,
    S_POST,
    S_REBUILD
  } state_t;

  state_t      state;
  logic        gclk;
  logic        occasion_start;
  logic        discard;
  logic        last_user;
  logic [2:0]  final_user;
  logic [15:0] discarded;
  logic [15:0] occasions;
  logic [15:0] discarded_next;
  logic [15:0] occasions_next;
  logic        rebuild_busy;

  // The release flop blocks a second decision on the same symbol, because
  // sym_ready only falls in the cycle after the release pulse.
  assign occasion_start = state == S_IDLE && sym_ready && engine_en && !smp_reset_seen && !sym_release;
  assign discard = sym_ready && !engine_en && state != S_LOAD && !sym_release;

  // engine steps
  assign load_start = occasion_start;
  assign load_abort = state == S_LOAD && smp_reset_seen;
  assign fwd_start = state == S_LOAD && op_done && !smp_reset_seen;
  assign mult_copy = state == S_FWD;
  assign mult_start = state == S_FWD && op_done || state == S_REBUILD && rb_last_read;
  assign inv_start = state == S_MULT && op_done;
  assign last_user = user_idx == final_user;
  assign occasion_num = occasions[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      user_idx <= 3'd0;
      sym_release <= 1'b0;
      search_clear <= 1'b0;
      post_start <= 1'b0;
      rb_start <= 1'b0;
      engine_idle <= 1'b0;
    end else begin
      sym_release <= fwd_start || discard;
      search_clear <= inv_start;
      post_start <= state == S_INV && op_done;
      rb_start <= state == S_POST && post_done && post_found && !last_user;
      engine_idle <= !engine_en && state == S_IDLE;
      case (state)
        S_IDLE: begin
          if (occasion_start) begin
            state <= S_LOAD;
            user_idx <= 3'd0;
          end
        end
        S_LOAD: begin
          if (load_abort) begin
            state <= S_IDLE;
          end else if (op_done) begin
            state <= S_FWD;
          end
        end
        S_FWD: begin
          if (op_done) begin
            state <= S_MULT;
          end
        end
        S_MULT: begin
          if (op_done) begin
            state <= S_INV;
          end
        end
        S_INV: begin
          if (op_done) begin
            state <= S_POST;
          end
        end
        S_POST: begin
          if (post_done) begin
            state <= post_found && !last_user ? S_REBUILD : S_IDLE;
          end
        end
        S_REBUILD: begin
          if (rb_last_read) begin
            state <= S_MULT;
            user_idx <= user_idx + 3'd1;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // occasion settings
  clk_gate u_gate (
    .clk     (clk),
    .en      (occasion_start),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    occasion_threshold <= threshold;
    final_user <= 3'(max_users - 4'd1);
  end

  // counters
  assign discarded_next = discarded + 16'd1;
  assign occasions_next = occasions + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= 16'd0;
      discarded_gray <= 16'd0;
      occasions <= 16'd0;
      occasions_gray <= 16'd0;
    end else begin
      if (discard) begin
        discarded <= discarded_next;
        discarded_gray <= discarded_next ^ (discarded_next >> 1);
      end
      if (occasion_start) begin
        occasions <= occasions_next;
        occasions_gray <= occasions_next ^ (occasions_next >> 1);
      end
    end
  end

  // rebuild write-back ends long before the next inverse transform
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_busy <= 1'b0;
    end else begin
      assert (!(inv_start && rebuild_busy));
      if (rb_start) begin
        rebuild_busy <= 1'b1;
      end else if (rb_done) begin
        rebuild_busy <= 1'b0;
      end
    end
  end

endmodule
