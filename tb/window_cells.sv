`timescale 1ns/1ps

package window_cells_pkg;

  // windows and delays
  localparam realtime FLOP_SETUP = 0.060;
  localparam realtime FLOP_HOLD = 0.040;
  localparam realtime FLOP_CLOCK_TO_OUTPUT = 0.120;
  localparam realtime FLOP_RESET_TO_OUTPUT = 0.020;
  localparam realtime LATCH_SETUP = 0.060;
  localparam realtime LATCH_HOLD = 0.040;
  localparam realtime LATCH_DATA_TO_OUTPUT = 0.080;
  localparam realtime LATCH_RESET_TO_OUTPUT = 0.020;
  localparam realtime GATE_SETUP = 0.050;
  localparam realtime GATE_HOLD = 0.030;
  localparam realtime GATE_CLOCK_TO_OUTPUT = 0.010;

  // Inputs are looked at one step after they change, so that the zero-delay glitches of one time
  // step are not taken for changes inside a window.
  localparam realtime SETTLE = 0.001;

  int unsigned seed = 1;

  function automatic logic draw(input string path, input realtime at);
    longint unsigned mix = 64'hcbf2_9ce4_8422_2325 ^ seed;
    foreach (path[i]) mix = (mix ^ path[i]) * 64'h0000_0100_0000_01b3;
    mix ^= longint'(at * 1000.0);
    return ^$urandom(int'(mix[31:0] ^ mix[63:32]));
  endfunction

  function automatic void report(input string kind, input string path, input realtime at, input logic value);
    $display("window %s at %0d ps to %b in %s", kind, longint'(at * 1000.0), value, path);
  endfunction

endpackage

// flop core
module window_flop #(
  parameter realtime SETUP = window_cells_pkg::FLOP_SETUP,
  parameter realtime HOLD = window_cells_pkg::FLOP_HOLD,
  parameter realtime CLOCK_TO_OUTPUT = window_cells_pkg::FLOP_CLOCK_TO_OUTPUT,
  parameter realtime RESET_TO_OUTPUT = window_cells_pkg::FLOP_RESET_TO_OUTPUT
) (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SET_B
);

  import window_cells_pkg::*;

  wire data;
  logic state;
  wire clocked;
  wire [1:0] forced;
  string path;
  realtime data_time = -1.0e9;
  realtime edge_time = -1.0e9;
  realtime release_time = -1.0e9;
  bit captured = 0;

  assign #(SETTLE) data = D;
  assign #(CLOCK_TO_OUTPUT) clocked = state;
  assign #(RESET_TO_OUTPUT) forced = SET_B === 1'b0 ? 2'b11 : RESET_B === 1'b0 ? 2'b10 : 2'b00;
  assign Q = forced[1] ? forced[0] : clocked;

  initial path = $sformatf("%m");

  function automatic void violate(input string kind);
    state = draw({path, kind}, $realtime);
    report(kind, path, $realtime, state);
  endfunction

  always @(data) begin
    data_time = $realtime - SETTLE;
    if (captured && data_time - edge_time < HOLD) begin
      captured = 0;
      violate("hold");
    end
  end

  always @(posedge CLK) begin
    edge_time = $realtime;
    captured = 0;
    if (SET_B === 1'b0) begin
      state = 1'b1;
    end else if (RESET_B === 1'b0) begin
      state = 1'b0;
    end else if (SET_B !== 1'b1 || RESET_B !== 1'b1 || CLK !== 1'b1) begin
      state = state === data ? state : 1'bx;
    end else if (edge_time - data_time < SETUP) begin
      violate("setup");
    end else if (edge_time - release_time < SETUP) begin
      violate("recovery");
    end else begin
      state = data;
      captured = 1;
    end
  end

  always @(RESET_B or SET_B) begin
    if (SET_B === 1'b0) begin
      state = 1'b1;
      captured = 0;
    end else if (RESET_B === 1'b0) begin
      state = 1'b0;
      captured = 0;
    end else if (SET_B === 1'b1 && RESET_B === 1'b1) begin
      release_time = $realtime;
      if (release_time - edge_time < HOLD) violate("removal");
    end else begin
      state = state === 1'b0 ? 1'b0 : 1'bx;
    end
  end

endmodule

// latch core, transparent while OPEN is high
module window_latch #(
  parameter realtime SETUP = window_cells_pkg::LATCH_SETUP,
  parameter realtime HOLD = window_cells_pkg::LATCH_HOLD,
  parameter realtime DATA_TO_OUTPUT = window_cells_pkg::LATCH_DATA_TO_OUTPUT,
  parameter realtime RESET_TO_OUTPUT = window_cells_pkg::LATCH_RESET_TO_OUTPUT
) (
  output wire Q,
  input  wire OPEN,
  input  wire D,
  input  wire RESET_B
);

  import window_cells_pkg::*;

  wire data;
  logic state;
  wire passed;
  wire cleared;
  string path;
  realtime data_time = -1.0e9;
  realtime close_time = -1.0e9;
  realtime release_time = -1.0e9;
  bit captured = 0;

  assign #(SETTLE) data = D;
  assign #(DATA_TO_OUTPUT) passed = state;
  assign #(RESET_TO_OUTPUT) cleared = RESET_B === 1'b0;
  assign Q = cleared ? 1'b0 : passed;

  initial path = $sformatf("%m");

  function automatic void violate(input string kind);
    state = draw({path, kind}, $realtime);
    report(kind, path, $realtime, state);
  endfunction

  always @(data) begin
    data_time = $realtime - SETTLE;
    if (RESET_B === 1'b1 && OPEN === 1'b1) begin
      state = data;
    end else if (RESET_B === 1'b1 && captured && data_time - close_time < HOLD) begin
      captured = 0;
      violate("hold");
    end
  end

  always @(OPEN) begin
    if (RESET_B === 1'b0) begin
      state = 1'b0;
    end else if (OPEN === 1'b1) begin
      state = data;
    end else if (OPEN === 1'b0) begin
      close_time = $realtime;
      captured = 0;
      if (RESET_B !== 1'b1) begin
        state = 1'bx;
      end else if (close_time - data_time < SETUP) begin
        violate("setup");
      end else if (close_time - release_time < SETUP) begin
        violate("recovery");
      end else begin
        state = data;
        captured = 1;
      end
    end else begin
      state = state === data ? state : 1'bx;
    end
  end

  always @(RESET_B) begin
    if (RESET_B === 1'b0) begin
      state = 1'b0;
      captured = 0;
    end else if (RESET_B === 1'b1) begin
      release_time = $realtime;
      if (OPEN === 1'b1) state = data;
      else if (release_time - close_time < HOLD) violate("removal");
    end else begin
      state = state === 1'b0 ? 1'b0 : 1'bx;
    end
  end

endmodule

// clock gate core, its enable latch transparent while CLK is low
module window_gate #(
  parameter realtime SETUP = window_cells_pkg::GATE_SETUP,
  parameter realtime HOLD = window_cells_pkg::GATE_HOLD,
  parameter realtime CLOCK_TO_OUTPUT = window_cells_pkg::GATE_CLOCK_TO_OUTPUT
) (
  output wire GCLK,
  input  wire CLK,
  input  wire ENABLE
);

  import window_cells_pkg::*;

  wire enable;
  logic state;
  string path;
  realtime enable_time = -1.0e9;
  realtime close_time = -1.0e9;
  bit captured = 0;

  assign #(SETTLE) enable = ENABLE;
  assign #(CLOCK_TO_OUTPUT) GCLK = CLK & state;

  initial path = $sformatf("%m");

  function automatic void violate(input string kind);
    state = draw({path, kind}, $realtime);
    report(kind, path, $realtime, state);
  endfunction

  always @(enable) begin
    enable_time = $realtime - SETTLE;
    if (CLK === 1'b0) begin
      state = enable;
    end else if (captured && enable_time - close_time < HOLD) begin
      captured = 0;
      violate("hold");
    end
  end

  always @(CLK) begin
    if (CLK === 1'b0) begin
      state = enable;
    end else if (CLK === 1'b1) begin
      close_time = $realtime;
      captured = 0;
      if (close_time - enable_time < SETUP) begin
        violate("setup");
      end else begin
        state = enable;
        captured = 1;
      end
    end else begin
      state = state === enable ? state : 1'bx;
    end
  end

endmodule

// the kit's flops
module sg13g2_dfrbpq_1 (output wire Q, input wire CLK, input wire D, input wire RESET_B);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_dfrbpq_2 (output wire Q, input wire CLK, input wire D, input wire RESET_B);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_dfrbp_1 (output wire Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (output wire Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
  assign Q_N = ~Q;
endmodule

// scan flops: a change of the selected input, or of SCE between unequal inputs, is a change of data
module sg13g2_sdfrbpq_1 (output wire Q, input wire CLK, input wire D, input wire RESET_B, input wire SCD,
                         input wire SCE);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_sdfrbpq_2 (output wire Q, input wire CLK, input wire D, input wire RESET_B, input wire SCD,
                         input wire SCE);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_sdfrbp_1 (output wire Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B,
                        input wire SCD, input wire SCE);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(1'b1));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (output wire Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B,
                        input wire SCD, input wire SCE);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(1'b1));
  assign Q_N = ~Q;
endmodule

// set wins over reset, as in the kit's table
module sg13g2_sdfbbp_1 (output wire Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B,
                        input wire SCD, input wire SCE, input wire SET_B);
  window_flop u_window (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(SET_B));
  assign Q_N = ~Q;
endmodule

// the kit's latches
module sg13g2_dlhq_1 (output wire Q, input wire D, input wire GATE);
  window_latch u_window (.Q(Q), .OPEN(GATE), .D(D), .RESET_B(1'b1));
endmodule

module sg13g2_dlhr_1 (output wire Q, output wire Q_N, input wire D, input wire GATE, input wire RESET_B);
  window_latch u_window (.Q(Q), .OPEN(GATE), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dlhrq_1 (output wire Q, input wire D, input wire GATE, input wire RESET_B);
  window_latch u_window (.Q(Q), .OPEN(GATE), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dllr_1 (output wire Q, output wire Q_N, input wire D, input wire GATE_N, input wire RESET_B);
  window_latch u_window (.Q(Q), .OPEN(~GATE_N), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dllrq_1 (output wire Q, input wire D, input wire GATE_N, input wire RESET_B);
  window_latch u_window (.Q(Q), .OPEN(~GATE_N), .D(D), .RESET_B(RESET_B));
endmodule

// the kit's clock gates
module sg13g2_lgcp_1 (output wire GCLK, input wire CLK, input wire GATE);
  window_gate u_window (.GCLK(GCLK), .CLK(CLK), .ENABLE(GATE));
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  window_gate u_window (.GCLK(GCLK), .CLK(CLK), .ENABLE(GATE | SCE));
endmodule
