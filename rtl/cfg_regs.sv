module cfg_regs #(
  parameter int KERNEL_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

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

  output logic         engine_en,
  output logic         front_en,
  output logic [31:0]  threshold,
  output logic [3:0]   max_users,
  output logic [8:0]   prefix_len,
  output logic [5:0]   taper_len,
  output logic [8:0]   fwd_scale,
  output logic [8:0]   inv_scale,
  output logic [8:0]   alias_offset,
  output logic [15:0]  gain,
  output logic [7*16-1:0] breakpoints,
  output logic [8*4-1:0]  kernel_offsets,
  output logic [8*KERNEL_TAPS*32-1:0] kernel_taps,
  output logic [32*16-1:0] taper,

  output logic         ref_req,
  output logic         ref_we,
  output logic [8:0]   ref_addr,
  output logic [31:0]  ref_wdata,
  output logic [31:0]  ref_wmask,
  input  logic         ref_ack,
  input  logic         ref_err,
  input  logic [31:0]  ref_rdata,

  input  logic         engine_idle,
  input  logic         core_reset_level,
  input  logic         front_idle,
  input  logic         smp_reset_level,
  input  logic [15:0]  discarded_gray,
  input  logic [15:0]  occasions_gray,
  input  logic [15:0]  framing_errors_gray,
  input  logic [15:0]  overflows_gray
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [13:0] WORD_ID = 14'h000;
  localparam logic [13:0] WORD_CTRL = 14'h001;
  localparam logic [13:0] WORD_STATUS = 14'h002;
  localparam logic [13:0] WORD_THRESHOLD = 14'h003;
  localparam logic [13:0] WORD_MAX_USERS = 14'h004;
  localparam logic [13:0] WORD_PREFIX_LEN = 14'h005;
  localparam logic [13:0] WORD_TAPER_LEN = 14'h006;
  localparam logic [13:0] WORD_FWD_SCALE = 14'h007;
  localparam logic [13:0] WORD_INV_SCALE = 14'h008;
  localparam logic [13:0] WORD_ALIAS_OFFSET = 14'h009;
  localparam logic [13:0] WORD_GAIN = 14'h00A;
  localparam logic [13:0] WORD_FRAMING_ERRORS = 14'h00C;
  localparam logic [13:0] WORD_OVERFLOWS = 14'h00D;
  localparam logic [13:0] WORD_DISCARDED = 14'h00E;
  localparam logic [13:0] WORD_OCCASIONS = 14'h00F;

  localparam logic [31:0] ID_VALUE = 32'hCA5E0100 + 32'(KERNEL_TAPS);

  initial assert (KERNEL_TAPS >= 1 && KERNEL_TAPS <= 3);

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // status synchronizers
  logic engine_idle_seen;
  logic core_reset_seen;
  logic front_idle_seen;
  logic smp_reset_seen;
  logic ack_seen;
  logic [15:0] discarded_seen;
  logic [15:0] occasions_seen;
  logic [15:0] framing_errors_seen;
  logic [15:0] overflows_seen;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_engine_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (engine_idle),
    .q     (engine_idle_seen)
  );

  // The core resets with the cfg domain, so this synchronizer resets to the
  // asserted level instead of showing a short clear after a cfg reset.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_level),
    .q     (core_reset_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_front_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (front_idle),
    .q     (front_idle_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_smp_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_reset_level),
    .q     (smp_reset_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ref_ack),
    .q     (ack_seen)
  );

  sync_2ff #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_discarded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (discarded_gray),
    .q     (discarded_seen)
  );

  sync_2ff #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_occasions_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (occasions_gray),
    .q     (occasions_seen)
  );

  sync_2ff #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_framing_errors_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (framing_errors_gray),
    .q     (framing_errors_seen)
  );

  sync_2ff #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_overflows_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflows_gray),
    .q     (overflows_seen)
  );

  // slave state
  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    REF_WAIT,
    REF_HOLD,
    RESPOND
  } state_t;

  state_t state;
  logic is_write;
  logic write_ready;
  logic [13:0] address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] hold_count;
  logic [1:0] guard_count;
  logic ref_failed;

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  // request capture
  always_ff @(posedge clk) begin
    if (write_ready) begin
      address <= axi_awaddr[15:2];
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end else if (axi_arready) begin
      address <= axi_araddr[15:2];
    end
  end

  // address decode
  logic breakpoint_hit;
  logic taper_hit;
  logic kernel_hit;
  logic kernel_mapped;
  logic ref_hit;
  logic [2:0] breakpoint_index;
  logic [4:0] taper_index;
  logic [2:0] kernel_index;
  logic [1:0] kernel_slot;

  assign breakpoint_index = address[2:0];
  assign taper_index = address[4:0];
  assign kernel_index = address[4:2];
  assign kernel_slot = address[1:0];

  assign breakpoint_hit = address[13:3] == 11'h002 && breakpoint_index != 3'd7;
  assign taper_hit = address[13:5] == 9'h002;
  assign kernel_hit = address[13:5] == 9'h004;
  assign kernel_mapped = 32'(kernel_slot) <= KERNEL_TAPS;
  assign ref_hit = address[13:9] == 5'h02;

  // access rules
  logic engine_writable;
  logic front_writable;
  logic ref_allowed;

  assign engine_writable = !engine_en && engine_idle_seen && !core_reset_seen;
  assign front_writable = !front_en && front_idle_seen;
  assign ref_allowed = engine_writable && guard_count == 2'd0;

  // table reads
  logic [15:0] breakpoint_read;
  logic [31:0] kernel_tap_read;

  always_comb begin
    breakpoint_read = 16'h0;
    for (int j = 0; j < 7; j++) begin
      if (breakpoint_index == 3'(j)) begin
        breakpoint_read = breakpoints[16*j +: 16];
      end
    end
  end

  always_comb begin
    kernel_tap_read = 32'h0;
    for (int q = 0; q < 8; q++) begin
      for (int t = 0; t < KERNEL_TAPS; t++) begin
        if (kernel_index == 3'(q) && kernel_slot == 2'(t + 1)) begin
          kernel_tap_read = kernel_taps[(q*KERNEL_TAPS + t)*32 +: 32];
        end
      end
    end
  end

  logic [31:0] read_value;
  logic access_error;
  logic full_strobe;

  assign full_strobe = write_strobe == 4'hF;

  always_comb begin
    read_value = 32'h0;
    access_error = 1'b0;

    case (address)
      WORD_ID: begin
        read_value = ID_VALUE;
        access_error = is_write;
      end
      WORD_CTRL: begin
        read_value = {30'h0, front_en, engine_en};
      end
      WORD_STATUS: begin
        read_value = {28'h0, smp_reset_seen, core_reset_seen, front_idle_seen, engine_idle_seen};
        access_error = is_write || core_reset_seen;
      end
      WORD_THRESHOLD: begin
        read_value = threshold;
      end
      WORD_MAX_USERS: begin
        read_value = {28'h0, max_users};
        access_error = is_write && (write_data == 32'd0 || write_data > 32'd8);
      end
      WORD_PREFIX_LEN: begin
        read_value = {23'h0, prefix_len};
        access_error = is_write && !front_writable;
      end
      WORD_TAPER_LEN: begin
        read_value = {26'h0, taper_len};
        access_error = is_write && (!front_writable || write_data > 32'd32);
      end
      WORD_FWD_SCALE: begin
        read_value = {23'h0, fwd_scale};
        access_error = is_write && !engine_writable;
      end
      WORD_INV_SCALE: begin
        read_value = {23'h0, inv_scale};
        access_error = is_write && !engine_writable;
      end
      WORD_ALIAS_OFFSET: begin
        read_value = {23'h0, alias_offset};
        access_error = is_write && !engine_writable;
      end
      WORD_GAIN: begin
        read_value = {16'h0, gain};
        access_error = is_write && !engine_writable;
      end
      WORD_FRAMING_ERRORS: begin
        read_value = {16'h0, gray_to_binary(framing_errors_seen)};
        access_error = is_write;
      end
      WORD_OVERFLOWS: begin
        read_value = {16'h0, gray_to_binary(overflows_seen)};
        access_error = is_write;
      end
      WORD_DISCARDED: begin
        read_value = {16'h0, gray_to_binary(discarded_seen)};
        access_error = is_write || core_reset_seen;
      end
      WORD_OCCASIONS: begin
        read_value = {16'h0, gray_to_binary(occasions_seen)};
        access_error = is_write || core_reset_seen;
      end
      default: begin
        if (breakpoint_hit) begin
          read_value = {16'h0, breakpoint_read};
          access_error = is_write && !engine_writable;
        end else if (taper_hit) begin
          read_value = {16'h0, taper[16*32'(taper_index) +: 16]};
          access_error = is_write && !front_writable;
        end else if (kernel_hit && kernel_slot == 2'd0) begin
          read_value = {28'h0, kernel_offsets[4*32'(kernel_index) +: 4]};
          access_error = is_write && !engine_writable;
        end else if (kernel_hit && kernel_mapped) begin
          read_value = kernel_tap_read;
          access_error = is_write && !engine_writable;
        end else if (ref_hit) begin
          access_error = !ref_allowed;
        end else begin
          access_error = 1'b1;
        end
      end
    endcase

    // strobes apply to the reference only
    if (is_write && !full_strobe && !ref_hit) begin
      access_error = 1'b1;
    end

    if (access_error) begin
      read_value = 32'h0;
    end
  end

  logic write_enable;

  assign write_enable = state == EXECUTE && is_write && !access_error;

  // slave sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      is_write <= 1'b0;
      write_ready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      hold_count <= 2'd0;
      ref_failed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            is_write <= 1'b1;
            write_ready <= 1'b1;
            state <= ACCEPT;
          end else if (axi_arvalid) begin
            is_write <= 1'b0;
            axi_arready <= 1'b1;
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          write_ready <= 1'b0;
          axi_arready <= 1'b0;
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (ref_hit && !access_error) begin
            state <= REF_WAIT;
          end else begin
            axi_bvalid <= is_write;
            axi_bresp <= access_error ? RESP_SLVERR : RESP_OKAY;
            axi_rvalid <= !is_write;
            axi_rresp <= access_error ? RESP_SLVERR : RESP_OKAY;
            state <= RESPOND;
          end
        end

        REF_WAIT: begin
          if (core_reset_seen) begin
            axi_bvalid <= is_write;
            axi_bresp <= RESP_SLVERR;
            axi_rvalid <= !is_write;
            axi_rresp <= RESP_SLVERR;
            state <= RESPOND;
          end else if (ack_seen == ref_req) begin
            ref_failed <= ref_err;
            hold_count <= 2'd2;
            state <= REF_HOLD;
          end
        end

        // The acknowledgement also toggles when a core reset clears it, so
        // the answer waits until a core reset level would have crossed too.
        REF_HOLD: begin
          if (core_reset_seen) begin
            axi_bvalid <= is_write;
            axi_bresp <= RESP_SLVERR;
            axi_rvalid <= !is_write;
            axi_rresp <= RESP_SLVERR;
            state <= RESPOND;
          end else if (hold_count == 2'd0) begin
            axi_bvalid <= is_write;
            axi_bresp <= ref_failed ? RESP_SLVERR : RESP_OKAY;
            axi_rvalid <= !is_write;
            axi_rresp <= ref_failed ? RESP_SLVERR : RESP_OKAY;
            state <= RESPOND;
          end else begin
            hold_count <= hold_count - 2'd1;
          end
        end

        RESPOND: begin
          if (axi_bvalid && axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (axi_rvalid && axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The reference word is taken when the acknowledgement is seen, so that a
  // core reset clearing it at any later edge is still caught by the hold.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      axi_rdata <= read_value;
    end else if (state == REF_WAIT && ack_seen == ref_req && !core_reset_seen) begin
      axi_rdata <= ref_err ? 32'h0 : ref_rdata;
    end else if (state == REF_HOLD && core_reset_seen) begin
      axi_rdata <= 32'h0;
    end
  end

  // The reference request has flops of its own because a short core reset
  // can leave the core serving it after the slave has answered and moved on.
  logic ref_launch;
  logic [3:0] ref_strobe;

  assign ref_launch = state == EXECUTE && ref_hit && !access_error;

  always_ff @(posedge clk) begin
    if (ref_launch) begin
      ref_we <= is_write;
      ref_addr <= address[8:0];
      ref_wdata <= write_data;
      ref_strobe <= write_strobe;
    end
  end

  assign ref_wmask = {{8{ref_strobe[3]}}, {8{ref_strobe[2]}}, {8{ref_strobe[1]}}, {8{ref_strobe[0]}}};

  // A core reset clears the acknowledgement and the core's copy of the
  // request, so the request returns to 0 rather than following the
  // synchronized acknowledgement, which can chase a core still serving an old
  // toggle after a short reset. The guard lets that access finish.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_req <= 1'b0;
      guard_count <= 2'd3;
    end else if (core_reset_seen) begin
      ref_req <= 1'b0;
      guard_count <= 2'd3;
    end else if (guard_count != 2'd0) begin
      guard_count <= guard_count - 2'd1;
    end else if (ref_launch) begin
      ref_req <= !ref_req;
    end
  end

  // control and scalar registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_en <= 1'b0;
      front_en <= 1'b0;
      threshold <= 32'h0001_0000;
      max_users <= 4'd4;
      prefix_len <= 9'd32;
      taper_len <= 6'd0;
      fwd_scale <= 9'h1FF;
      inv_scale <= 9'h1FF;
      alias_offset <= 9'd16;
      gain <= 16'h1000;
    end else if (write_enable) begin
      case (address)
        WORD_CTRL: begin
          engine_en <= write_data[0];
          front_en <= write_data[1];
        end
        WORD_THRESHOLD: begin
          threshold <= write_data;
        end
        WORD_MAX_USERS: begin
          max_users <= write_data[3:0];
        end
        WORD_PREFIX_LEN: begin
          prefix_len <= write_data[8:0];
        end
        WORD_TAPER_LEN: begin
          taper_len <= write_data[5:0];
        end
        WORD_FWD_SCALE: begin
          fwd_scale <= write_data[8:0];
        end
        WORD_INV_SCALE: begin
          inv_scale <= write_data[8:0];
        end
        WORD_ALIAS_OFFSET: begin
          alias_offset <= write_data[8:0];
        end
        WORD_GAIN: begin
          gain <= write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // breakpoints
  for (genvar j = 0; j < 7; j++) begin : g_breakpoint
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        breakpoints[16*j +: 16] <= 16'h0;
      end else if (write_enable && breakpoint_hit && breakpoint_index == j) begin
        breakpoints[16*j +: 16] <= write_data[15:0];
      end
    end
  end

  // kernel table
  logic kernel_clk;
  logic kernel_write;

  assign kernel_write = write_enable && kernel_hit;

  clk_gate u_kernel_gate (
    .clk     (clk),
    .en      (kernel_write),
    .test_en (test_en),
    .gclk    (kernel_clk)
  );

  for (genvar q = 0; q < 8; q++) begin : g_kernel
    always_ff @(posedge kernel_clk or negedge rst_n) begin
      if (!rst_n) begin
        kernel_offsets[4*q +: 4] <= 4'h0;
      end else if (kernel_index == q && kernel_slot == 2'd0) begin
        kernel_offsets[4*q +: 4] <= write_data[3:0];
      end
    end

    for (genvar t = 0; t < KERNEL_TAPS; t++) begin : g_tap
      localparam logic [31:0] TAP_RESET = t == 0 ? 32'h7FFF_0000 : 32'h0;

      always_ff @(posedge kernel_clk or negedge rst_n) begin
        if (!rst_n) begin
          kernel_taps[(q*KERNEL_TAPS + t)*32 +: 32] <= TAP_RESET;
        end else if (kernel_index == q && 32'(kernel_slot) == t + 1) begin
          kernel_taps[(q*KERNEL_TAPS + t)*32 +: 32] <= write_data;
        end
      end
    end
  end

  // taper table
  logic taper_clk;
  logic taper_write;

  assign taper_write = write_enable && taper_hit;

  clk_gate u_taper_gate (
    .clk     (clk),
    .en      (taper_write),
    .test_en (test_en),
    .gclk    (taper_clk)
  );

  for (genvar j = 0; j < 32; j++) begin : g_taper
    always_ff @(posedge taper_clk or negedge rst_n) begin
      if (!rst_n) begin
        taper[16*j +: 16] <= 16'hFFFF;
      end else if (taper_index == j) begin
        taper[16*j +: 16] <= write_data[15:0];
      end
    end
  end

endmodule
