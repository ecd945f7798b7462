module report_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         rq_push,
  input  logic [63:0]  rq_data,
  output logic         rq_full,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data
);

  // The output register is the head entry, so seven stored entries make a
  // queue of eight.
  localparam int STORED = 7;

  logic [63:0] entry [STORED];
  logic [63:0] head_entry;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  stored;
  logic [2:0]  stored_next;
  logic        valid_next;
  logic        pop;
  logic        direct;
  logic        store;
  logic        refill;
  logic        output_gclk;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    advance = pointer == 3'(STORED - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign pop = rpt_valid && rpt_ready;
  assign direct = rq_push && stored == 3'd0 && (!rpt_valid || pop);
  assign store = rq_push && !direct;
  assign refill = pop && stored != 3'd0;
  assign valid_next = direct || refill || (rpt_valid && !pop);

  always_comb begin
    stored_next = stored;
    if (store && !refill) begin
      stored_next = stored + 3'd1;
    end else if (refill && !store) begin
      stored_next = stored - 3'd1;
    end
  end

  // pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      stored <= 3'd0;
      rpt_valid <= 1'b0;
      rq_full <= 1'b0;
    end else begin
      if (store) begin
        tail <= advance(tail);
      end
      if (refill) begin
        head <= advance(head);
      end
      stored <= stored_next;
      rpt_valid <= valid_next;
      rq_full <= stored_next == 3'(STORED) && valid_next;
      assert (!(rq_push && rq_full));
    end
  end

  // stored entries, one gate each
  for (genvar index = 0; index < STORED; index++) begin : g_entry
    logic entry_gclk;

    clk_gate u_gate (
      .clk     (clk),
      .en      (store && tail == 3'(index)),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    logic [63:0] value;

    always_ff @(posedge entry_gclk) begin
      value <= rq_data;
    end

    assign entry[index] = value;
  end

  // output register
  always_comb begin
    head_entry = entry[0];
    for (int index = 1; index < STORED; index++) begin
      if (head == 3'(index)) begin
        head_entry = entry[index];
      end
    end
  end

  clk_gate u_gate (
    .clk     (clk),
    .en      (direct || refill),
    .test_en (test_en),
    .gclk    (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    rpt_data <= refill ? head_entry : rq_data;
  end

endmodule
