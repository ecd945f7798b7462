`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 7.299;
  localparam realtime SMP_PERIOD = 8.138;
  localparam realtime DRIVE = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 40;
  localparam int WATCH_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 200;

  // ports
  logic clk_core = 0;
  logic clk_smp = 0;
  logic clk_cfg = 0;
  logic clk_scan = 0;
  logic rst_core_n = 0;
  logic rst_smp_n = 0;
  logic rst_cfg_n = 0;
  logic smp_valid = 0;
  logic smp_sop = 0;
  logic [11:0] smp_i = 0;
  logic [11:0] smp_q = 0;
  logic axi_awvalid = 0;
  logic axi_awready;
  logic [15:0] axi_awaddr = 0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [31:0] axi_wdata = 0;
  logic [3:0] axi_wstrb = 0;
  logic axi_bvalid;
  logic axi_bready = 0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [15:0] axi_araddr = 0;
  logic axi_rvalid;
  logic axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic rpt_valid;
  logic rpt_ready = 1;
  logic [63:0] rpt_data;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  cayenne dut (.*);

  // probe[k] is the Q pin of the k-th flop of the netlist, PROBES of them
  `include "reset_probes.svh"

  // clocks, clk_cfg divided from clk_core with rising edges aligned
  int seed;
  bit watching = 0;
  realtime smp_phase;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always @(posedge clk_core) clk_cfg <= !clk_cfg;
  initial begin
    #(smp_phase);
    forever #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  end

  // outputs, sampled in the middle of each core cycle once watching
  int unknown_count [string];
  realtime unknown_first [string];

  function automatic void note(input string name, input logic known);
    if (!known) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = $realtime;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (watching) begin
      note("rpt_valid", !$isunknown(rpt_valid));
      note("axi_awready", !$isunknown(axi_awready));
      note("axi_wready", !$isunknown(axi_wready));
      note("axi_bvalid", !$isunknown(axi_bvalid));
      note("axi_arready", !$isunknown(axi_arready));
      note("axi_rvalid", !$isunknown(axi_rvalid));
      if (rpt_valid === 1) note("rpt_data", !$isunknown(rpt_data));
      if (axi_bvalid === 1) note("axi_bresp", !$isunknown(axi_bresp));
      if (axi_rvalid === 1) begin
        note("axi_rresp", !$isunknown(axi_rresp));
        note("axi_rdata", !$isunknown(axi_rdata));
      end
    end
  end

  // flops that were ever unknown while watching
  logic [PROBES-1:0] unknown_after = '0;

  always @(negedge clk_core) begin
    if (watching) begin
      for (int k = 0; k < PROBES; k++) begin
        if (probe[k] !== 1'b0 && probe[k] !== 1'b1) unknown_after[k] = 1'b1;
      end
    end
  end

  task automatic cfg_edges(input int count);
    repeat (count) @(posedge clk_cfg);
    #(DRIVE);
  endtask

  function automatic logic level(input string name);
    case (name)
      "axi_bvalid": return axi_bvalid;
      "axi_arready": return axi_arready;
      "axi_rvalid": return axi_rvalid;
      default: return 1'bx;
    endcase
  endfunction

  task automatic wait_for(input string name);
    automatic int cycles = 0;
    while (level(name) !== 1'b1) begin
      cfg_edges(1);
      if (++cycles > TIMEOUT_CYCLES) begin
        $display("timeout waiting for %s", name);
        return;
      end
    end
  endtask

  // signals are looked at DRIVE after an edge and hold until the next one, so a handshake
  // seen there completes at the next edge
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    automatic int cycles = 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    while ((axi_awvalid || axi_wvalid) && cycles++ < TIMEOUT_CYCLES) begin
      automatic bit address_taken = axi_awvalid && axi_awready === 1'b1;
      automatic bit data_taken = axi_wvalid && axi_wready === 1'b1;
      cfg_edges(1);
      if (address_taken) axi_awvalid = 0;
      if (data_taken) axi_wvalid = 0;
    end
    if (axi_awvalid || axi_wvalid) $display("timeout waiting for axi_awready and axi_wready");
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 1;
    wait_for("axi_bvalid");
    cfg_edges(1);
    axi_bready = 0;
  endtask

  task automatic axi_read(input logic [15:0] address);
    axi_araddr = address;
    axi_arvalid = 1;
    wait_for("axi_arready");
    cfg_edges(1);
    axi_arvalid = 0;
    axi_rready = 1;
    wait_for("axi_rvalid");
    $display("read %h data %h response %b", address, axi_rdata, axi_rresp);
    cfg_edges(1);
    axi_rready = 0;
  endtask

  initial begin
    int order [3];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    smp_phase = ($urandom % 8000) / 1000.0;

    // resets asserted from the start, with every clock running
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #(DRIVE);
    for (int k = 0; k < PROBES; k++) begin
      if (probe[k] !== 1'b0 && probe[k] !== 1'b1) $display("unknown in reset %0d", k);
    end

    // released one at a time in a random order, a few cycles apart
    order = '{0, 1, 2};
    order.shuffle();
    foreach (order[i]) begin
      case (order[i])
        0: rst_core_n = 1;
        1: rst_smp_n = 1;
        2: rst_cfg_n = 1;
      endcase
      $display("released %s", order[i] == 0 ? "rst_core_n" : order[i] == 1 ? "rst_smp_n" : "rst_cfg_n");
      #(($urandom % 3000) / 100.0);
    end

    cfg_edges(SETTLE_CYCLES);
    watching = 1;
    cfg_edges(WATCH_CYCLES / 4);
    axi_read(16'h0000);
    axi_write(16'h000C, 32'h0001_2345);
    axi_read(16'h000C);
    axi_read(16'h0008);
    cfg_edges(WATCH_CYCLES / 4);
    watching = 0;

    foreach (unknown_count[name]) begin
      $display("unknown output %s %0d samples from %0.3f ns", name, unknown_count[name], unknown_first[name]);
    end
    for (int k = 0; k < PROBES; k++) begin
      if (unknown_after[k]) $display("unknown after %0d", k);
    end
    $display("reset check done");
    $finish;
  end

endmodule
