module occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  localparam logic [2:0] OPEN_FIRST = 3'd3;
  localparam logic [2:0] OPEN_LAST  = 3'd4;
  localparam logic [2:0] DONE       = 3'd6;

  logic       scan_en_meta;
  logic       scan_en_sync;
  logic [2:0] count;
  logic       pulse_open;
  logic       gate_en;
  logic       gated_clk;
  logic       select_scan;

  // scan enable synchronizer
  always_ff @(posedge fast_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_en_meta <= 1'b0;
      scan_en_sync <= 1'b0;
    end else begin
      scan_en_meta <= scan_en;
      scan_en_sync <= scan_en_meta;
    end
  end

  // capture pulse sequencer
  // The reset state is DONE with the gate closed, so a reset during capture can
  // only remove pulses. A new sequence needs scan_en high first.
  always_ff @(posedge fast_clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= DONE;
      pulse_open <= 1'b0;
    end else if (scan_en_sync) begin
      count      <= '0;
      pulse_open <= 1'b0;
    end else begin
      if (count != DONE) begin
        count <= count + 3'd1;
      end
      pulse_open <= (count == OPEN_FIRST) || (count == OPEN_LAST);
    end
  end

  assign gate_en = pulse_open | ~test_mode;

  sg13g2_lgcp_1 u_pulse_gate (
    .GCLK (gated_clk),
    .CLK  (fast_clk),
    .GATE (gate_en)
  );

  assign select_scan = test_mode & scan_en;

  sg13g2_mux2_1 u_clk_mux (
    .X  (clk_out),
    .A0 (gated_clk),
    .A1 (scan_clk),
    .S  (select_scan)
  );

endmodule
