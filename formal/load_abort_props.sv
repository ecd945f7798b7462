module load_abort_props (
  input logic clk,
  input logic rst_n,
  input logic load_state,
  input logic mode_load,
  input logic load_abort,
  input logic smp_reset_seen
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // reset until the first clock edge
  always_comb begin
    if (!started) begin
      start_in_reset: assume (!rst_n);
    end
  end

  // The engine drops its load mode in the cycle that raises op_done, and the
  // sequencer leaves its load state on that op_done, so the mode never
  // outlives the state. The second assertion is the engine's abort with the
  // load-state term left out.
  always_comb begin
    load_mode_in_load_state: assert (!mode_load || load_state);
    abort_without_state_term: assert (!(mode_load && smp_reset_seen) || load_abort);
  end

endmodule

bind seq_ctrl load_abort_props u_load_abort_props (
  .clk            (clk),
  .rst_n          (rst_n),
  .load_state     (state == S_LOAD),
  .mode_load      (sic_core.u_bfly.mode_load),
  .load_abort     (load_abort),
  .smp_reset_seen (smp_reset_seen)
);
