module smp_buffer (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        publish,
  output logic        buf_full,
  output logic        front_clear,
  input  logic        front_clear_ack,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_reset_level,
  output logic        smp_reset_seen,
  output logic        sym_ready,
  input  logic        sym_release,
  input  logic        buf_rd_en,
  input  logic [8:0]  buf_rd_addr,
  output logic [31:0] buf_rd_data
);

  // The buffer holds one symbol, so each symbol pointer is a single bit
  // and is its own Gray code.
  logic         write_ptr;
  logic         read_ptr_smp;
  logic         clear_request;
  logic         read_ptr;
  logic         write_ptr_core;
  logic         write_ptr_late;
  logic         clear_ack_core;
  logic         running;
  logic         read_open;
  logic [2:0]   read_bank;
  logic [31:0]  bank_data [2];

  // symbol memories
  sram_2p_256x32 u_sbuf0 (
    .wr_clk  (smp_clk),
    .wr_req  (wr_en & ~wr_addr[8]),
    .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data),
    .rd_clk  (core_clk),
    .rd_req  (buf_rd_en & ~buf_rd_addr[8]),
    .rd_addr (buf_rd_addr[7:0]),
    .rd_data (bank_data[0])
  );

  sram_2p_256x32 u_sbuf1 (
    .wr_clk  (smp_clk),
    .wr_req  (wr_en & wr_addr[8]),
    .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data),
    .rd_clk  (core_clk),
    .rd_req  (buf_rd_en & buf_rd_addr[8]),
    .rd_addr (buf_rd_addr[7:0]),
    .rd_data (bank_data[1])
  );

  always_ff @(posedge core_clk) begin
    read_bank <= {read_bank[1:0], buf_rd_addr[8]};
  end

  assign buf_rd_data = bank_data[read_bank[2]];

  // write side
  sync_2ff u_sync_read_ptr (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_ptr),
    .q     (read_ptr_smp)
  );

  sync_2ff u_sync_clear (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (clear_request),
    .q     (front_clear)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_ptr <= 1'b0;
    end else if (front_clear) begin
      write_ptr <= 1'b0;
    end else if (publish) begin
      write_ptr <= ~write_ptr;
    end
  end

  assign buf_full = write_ptr ^ read_ptr_smp;

  // read side
  sync_2ff u_sync_write_ptr (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_ptr),
    .q     (write_ptr_core)
  );

  sync_2ff u_sync_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (front_clear_ack),
    .q     (clear_ack_core)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_smp_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (smp_reset_level),
    .q     (smp_reset_seen)
  );

  // core/front clear handshake
  // A core reset clears the read pointer while the write pointer may still
  // hold an old value, so reading stays closed until the front has raised and
  // dropped its acknowledgement. The request crosses as a flop of its own.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_request <= 1'b1;
      running       <= 1'b0;
    end else begin
      if (clear_ack_core) begin
        clear_request <= 1'b0;
      end
      if (!clear_request && !clear_ack_core) begin
        running <= 1'b1;
      end
    end
  end

  // The write pointer takes one stage more than the smp reset level, so that
  // its asynchronous clear never opens sym_ready before smp_reset_seen is up.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr_late <= 1'b0;
    end else begin
      write_ptr_late <= write_ptr_core;
    end
  end

  assign read_open = running & ~smp_reset_seen;
  assign sym_ready = read_open & (read_ptr ^ write_ptr_late);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr <= 1'b0;
    end else if (!read_open) begin
      read_ptr <= 1'b0;
    end else if (sym_release && sym_ready) begin
      read_ptr <= ~read_ptr;
    end
  end

endmodule
