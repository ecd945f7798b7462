module smp_front (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             smp_valid,
  input  logic             smp_sop,
  input  logic [11:0]      smp_i,
  input  logic [11:0]      smp_q,

  input  logic             front_en,
  input  logic [8:0]       prefix_len,
  input  logic [5:0]       taper_len,
  input  logic [32*16-1:0] taper_table,

  output logic             wr_en,
  output logic [8:0]       wr_addr,
  output logic [31:0]      wr_data,
  output logic             publish,
  input  logic             buf_full,
  input  logic             clear,
  output logic             clear_ack,

  output logic             front_idle,
  output logic [15:0]      framing_errors_gray,
  output logic [15:0]      overflows_gray
);

  typedef enum logic [1:0] {
    WAIT_SOP,
    PREFIX,
    SYMBOL
  } capture_state_t;

  logic               enable_sync;
  logic               enable_delay;
  logic               copy_load;
  logic               run;
  logic               data_enable;
  logic               copy_clk;
  logic               data_clk;

  logic [8:0]         prefix_copy;
  logic [5:0]         taper_len_copy;
  logic [15:0]        taper_copy [32];

  logic               valid_in;
  logic               sop_in;
  logic signed [11:0] sample_i0;
  logic signed [11:0] sample_q0;

  capture_state_t     state;
  capture_state_t     state_next;
  logic [8:0]         count;
  logic [8:0]         count_next;
  logic               publish_pending;
  logic               start_symbol;
  logic               write_sample;
  logic               last_sample;
  logic               framing_error;
  logic               overflow;

  logic               write1;
  logic               last1;
  logic [8:0]         index1;
  logic signed [11:0] sample_i1;
  logic signed [11:0] sample_q1;
  logic [8:0]         edge_distance;

  logic               write2;
  logic               last2;
  logic [8:0]         index2;
  logic signed [11:0] sample_i2;
  logic signed [11:0] sample_q2;
  logic               tapered2;
  logic [15:0]        coef2;

  logic               write3;
  logic               last3;
  logic [8:0]         index3;
  logic signed [11:0] sample_i3;
  logic signed [11:0] sample_q3;
  logic               tapered3;
  logic signed [27:0] product_i3;
  logic signed [27:0] product_q3;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;
  logic [11:0]        fraction_unused_i;
  logic [11:0]        fraction_unused_q;

  logic               last4;

  logic [15:0]        framing_count;
  logic [15:0]        overflow_count;

  // enable and copies
  sync_2ff u_sync_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (front_en),
    .q     (enable_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay <= 1'b0;
    end else begin
      enable_delay <= enable_sync;
    end
  end

  assign copy_load = enable_sync & ~enable_delay;
  assign run       = enable_sync & enable_delay & ~clear;

  clk_gate u_copy_gate (
    .clk     (clk),
    .en      (copy_load),
    .test_en (test_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    prefix_copy    <= prefix_len;
    taper_len_copy <= taper_len;
    for (int j = 0; j < 32; j++) begin
      taper_copy[j] <= taper_table[16*j +: 16];
    end
  end

  // Sample data runs on a gated clock while the enable is seen and until the
  // words in flight have left. Stage 0 loads one cycle ahead of the first
  // decision, which waits for enable_delay.
  assign data_enable = enable_sync | write1 | write2 | write3;

  clk_gate u_data_gate (
    .clk     (clk),
    .en      (data_enable),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      sop_in   <= 1'b0;
    end else begin
      valid_in <= smp_valid;
      sop_in   <= smp_sop;
    end
  end

  always_ff @(posedge data_clk) begin
    sample_i0 <= smp_i;
    sample_q0 <= smp_q;
  end

  // capture control
  always_comb begin
    state_next    = state;
    count_next    = count;
    start_symbol  = 1'b0;
    write_sample  = 1'b0;
    framing_error = 1'b0;
    overflow      = 1'b0;

    if (valid_in && run) begin
      if (sop_in) begin
        framing_error = (state != WAIT_SOP);
        if (prefix_copy == '0) begin
          start_symbol = 1'b1;
        end else begin
          state_next = PREFIX;
          count_next = 9'd1;
        end
      end else begin
        case (state)
          PREFIX: begin
            if (count == prefix_copy) begin
              start_symbol = 1'b1;
            end else begin
              count_next = count + 9'd1;
            end
          end
          SYMBOL: begin
            write_sample = 1'b1;
            count_next   = count + 9'd1;
            if (count == 9'd511) begin
              state_next = WAIT_SOP;
            end
          end
          default: begin
          end
        endcase
      end

      if (start_symbol) begin
        if (buf_full || publish_pending) begin
          overflow   = 1'b1;
          state_next = WAIT_SOP;
        end else begin
          write_sample = 1'b1;
          state_next   = SYMBOL;
          count_next   = 9'd1;
        end
      end
    end
  end

  assign last_sample = write_sample & ~start_symbol & (count == 9'd511);

  // A disable drops the partial symbol only. A complete symbol still in the
  // pipeline is published, and only the clear from the core cancels it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_SOP;
      count <= '0;
    end else if (!enable_sync || clear) begin
      state <= WAIT_SOP;
      count <= '0;
    end else begin
      state <= state_next;
      count <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_pending <= 1'b0;
    end else if (clear) begin
      publish_pending <= 1'b0;
    end else if (last_sample) begin
      publish_pending <= 1'b1;
    end else if (publish) begin
      publish_pending <= 1'b0;
    end
  end

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write1  <= 1'b0;
      last1   <= 1'b0;
      write2  <= 1'b0;
      last2   <= 1'b0;
      write3  <= 1'b0;
      last3   <= 1'b0;
      wr_en   <= 1'b0;
      last4   <= 1'b0;
      publish <= 1'b0;
    end else if (clear) begin
      write1  <= 1'b0;
      last1   <= 1'b0;
      write2  <= 1'b0;
      last2   <= 1'b0;
      write3  <= 1'b0;
      last3   <= 1'b0;
      wr_en   <= 1'b0;
      last4   <= 1'b0;
      publish <= 1'b0;
    end else begin
      write1  <= write_sample;
      last1   <= last_sample;
      write2  <= write1;
      last2   <= last1;
      write3  <= write2;
      last3   <= last2;
      wr_en   <= write3;
      last4   <= last3;
      publish <= last4;
    end
  end

  // stage 1, sample index
  always_ff @(posedge data_clk) begin
    index1    <= start_symbol ? 9'd0 : count;
    sample_i1 <= sample_i0;
    sample_q1 <= sample_q0;
  end

  // stage 2, taper coefficient
  assign edge_distance = index1[8] ? ~index1 : index1;

  always_ff @(posedge data_clk) begin
    index2    <= index1;
    sample_i2 <= sample_i1;
    sample_q2 <= sample_q1;
    tapered2  <= (edge_distance < {3'd0, taper_len_copy});
    coef2     <= taper_copy[edge_distance[4:0]];
  end

  // stage 3, taper products
  always_ff @(posedge data_clk) begin
    index3     <= index2;
    sample_i3  <= sample_i2;
    sample_q3  <= sample_q2;
    tapered3   <= tapered2;
    product_i3 <= sample_i2 * $signed({1'b0, coef2});
    product_q3 <= sample_q2 * $signed({1'b0, coef2});
  end

  // stage 4, rounding and buffer word
  assign {rounded_i, fraction_unused_i} = product_i3 + 28'sd2048;
  assign {rounded_q, fraction_unused_q} = product_q3 + 28'sd2048;

  always_ff @(posedge data_clk) begin
    wr_addr <= index3;
    if (tapered3) begin
      wr_data <= {rounded_i, rounded_q};
    end else begin
      wr_data <= {sample_i3, 4'd0, sample_q3, 4'd0};
    end
  end

  // clear handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear;
    end
  end

  // status and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_idle          <= 1'b1;
      framing_count       <= '0;
      overflow_count      <= '0;
      framing_errors_gray <= '0;
      overflows_gray      <= '0;
    end else begin
      front_idle <= ~enable_sync & (state == WAIT_SOP);
      if (framing_error) begin
        framing_count <= framing_count + 16'd1;
      end
      if (overflow) begin
        overflow_count <= overflow_count + 16'd1;
      end
      framing_errors_gray <= framing_count ^ (framing_count >> 1);
      overflows_gray      <= overflow_count ^ (overflow_count >> 1);
    end
  end

endmodule
