`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  // ports
  logic clk_core = 0;
  logic clk_smp = 0;
  logic clk_cfg = 0;
  logic clk_scan = 0;
  logic rst_core_n = 1;
  logic rst_smp_n = 1;
  logic rst_cfg_n = 1;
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
  logic rpt_ready = 0;
  logic [63:0] rpt_data;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  cayenne dut (.*);

  // order<chain>[k] is the Q pin of the layout's k-th flop after scan_in, and order_bit() reads it
  `include "scan_order.svh"

  int expected [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int longest;
  int seed;

  // history of scan_in, one entry per shift cycle
  logic [7:0] sent [$];
  logic [7:0] seen [$];

  // scan_in changes with the clock low and scan_out is read just before the rising edge,
  // so seen[t] is sent[t - L] on a chain of L flops
  task automatic shift(input logic [7:0] bits);
    scan_in = bits;
    #(PERIOD / 2);
    sent.push_back(bits);
    seen.push_back(scan_out);
    clk_scan = 1;
    #(PERIOD / 2);
    clk_scan = 0;
  endtask

  // one bit of the other level, then the level until it leaves every chain
  task automatic walk(input logic level, input string name);
    int start = sent.size();
    repeat (longest + 8) shift({8{level}});
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = start + expected[chain]; t < sent.size(); t++) begin
        if (seen[t][chain] !== level) errors[chain]++;
      end
    end

    start = sent.size();
    shift({8{!level}});
    repeat (longest + 8) shift({8{level}});
    for (int chain = 0; chain < CHAINS; chain++) begin
      int hits = 0;
      measured[chain] = -1;
      for (int t = start; t < sent.size(); t++) begin
        if (seen[t][chain] === !level) begin
          hits++;
          if (measured[chain] < 0) measured[chain] = t - start;
        end else if (seen[t][chain] !== level) begin
          unknown[chain]++;
        end
      end
      $display("walking %s chain %0d length %0d hits %0d", name, chain, measured[chain], hits);
      if (hits != 1) errors[chain]++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, expected[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      if (expected[chain] > longest) longest = expected[chain];
      errors[chain] = 0;
      unknown[chain] = 0;
    end

    // shift mode, resets held off, functional clocks parked low
    #(PERIOD);

    walk(1'b0, "one");
    walk(1'b1, "zero");

    // random stream, compared at each chain's layout length
    begin
      automatic int start = sent.size();
      void'($urandom(seed));
      repeat (2 * longest + 16) shift(8'($urandom));
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int compared = 0;
        automatic int wrong = 0;
        for (int t = start + expected[chain]; t < sent.size(); t++) begin
          compared++;
          if (seen[t][chain] !== sent[t - expected[chain]][chain]) wrong++;
        end
        $display("random chain %0d compared %0d wrong %0d", chain, compared, wrong);
        errors[chain] += wrong;
      end
    end

    // each flop holds the bit that the layout's order puts there
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int misplaced = 0;
      automatic int first = -1;
      for (int position = 0; position < expected[chain]; position++) begin
        if (order_bit(chain, position) !== sent[sent.size() - 1 - position][chain]) begin
          misplaced++;
          if (first < 0) first = position;
        end
      end
      $display("order chain %0d misplaced %0d first %0d", chain, misplaced, first);
      errors[chain] += misplaced;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d expected %0d measured %0d errors %0d unknown %0d",
               chain, expected[chain], measured[chain], errors[chain], unknown[chain]);
    end
    $finish;
  end

endmodule
