module sram_2p_256x32 (
  input  logic         wr_clk,
  input  logic         wr_req,
  input  logic [7:0]   wr_addr,
  input  logic [31:0]  wr_data,

  input  logic         rd_clk,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic [31:0]  rd_data
);

  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        read_en;
  logic [7:0]  read_addr;
  logic [31:0] read_dout;
  logic [31:0] write_dout_unused;
  logic        read_done;

  // port a input register, no reset
  always_ff @(posedge wr_clk) begin
    write_en   <= wr_req;
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  // port b input register, no reset
  always_ff @(posedge rd_clk) begin
    read_en   <= rd_req;
    read_addr <= rd_addr;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (wr_clk),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (write_dout_unused),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rd_clk),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_dout),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read data register, loads only after a read
  always_ff @(posedge rd_clk) begin
    read_done <= read_en;
    if (read_done) begin
      rd_data <= read_dout;
    end
  end

endmodule
