module rst_level (
  input  logic clk,
  input  logic rst_n,
  output logic level
);

  logic [2:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      level <= 1'b1;
    end else begin
      if (count != 3'd7) begin
        count <= count + 3'd1;
      end
      if (count == 3'd7) begin
        level <= 1'b0;
      end
    end
  end

endmodule
