module sram_1p_256x32 #(
  parameter bit MASKED = 1'b0
) (
  input  logic         clk,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  input  logic         wr_req,
  input  logic [7:0]   wr_addr,
  input  logic [31:0]  wr_data,
  input  logic [31:0]  wr_mask,
  output logic [31:0]  rd_data
);

  logic        mem_en;
  logic        mem_write;
  logic        mem_read;
  logic [7:0]  mem_addr;
  logic [31:0] mem_din;
  logic [31:0] mem_mask;
  logic [31:0] mem_dout;
  logic        read_done;

  // macro input register, no reset
  always_ff @(posedge clk) begin
    mem_en    <= rd_req | wr_req;
    mem_write <= wr_req;
    mem_read  <= rd_req;
    mem_addr  <= wr_req ? wr_addr : rd_addr;
    mem_din   <= wr_data;
  end

  if (MASKED) begin : g_mask
    always_ff @(posedge clk) begin
      mem_mask <= wr_mask;
    end
  end else begin : g_no_mask
    logic [31:0] mask_unused;
    assign mask_unused = wr_mask;
    assign mem_mask    = '1;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (mem_write),
    .A_REN       (mem_read),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_din),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        (mem_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // output register, loads only after a read
  always_ff @(posedge clk) begin
    read_done <= mem_read;
    if (read_done) begin
      rd_data <= mem_dout;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(rd_req && wr_req));
  end

endmodule
