`timescale 1ns/1ps

module occ_tb;

  localparam realtime CORE_PERIOD = 7.299;
  localparam realtime SMP_PERIOD = 8.138;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime FASTEST = CORE_PERIOD < SMP_PERIOD ? CORE_PERIOD : SMP_PERIOD;
  localparam realtime SLOWEST = CORE_PERIOD > SMP_PERIOD ? CORE_PERIOD : SMP_PERIOD;
  localparam realtime WIDTH_TOLERANCE = 0.002;
  localparam int SHIFT_CYCLES = 4;
  localparam int CAPTURE_WAIT = 12;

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
  logic rpt_ready = 0;
  logic [63:0] rpt_data;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  cayenne dut (.*);

  // sink[k] is an OCC output or a flop clock pin behind it, of domain SINK_DOMAIN[k] (0 core, 1 smp)
  `include "occ_sinks.svh"

  // free-running fast clocks, clk_cfg divided from clk_core
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  always @(posedge clk_core) clk_cfg <= !clk_cfg;

  // pulses at each sink in the current window
  int pulses [SINKS];
  int errors [SINKS];
  realtime first_rise [SINKS];
  realtime rise_time [SINKS];
  bit shifting = 1;
  bit counting = 0;
  realtime fall_time;
  int trigger;
  int scan_pulses;
  realtime closest [SINKS];
  realtime latest [SINKS];

  function automatic realtime period(input int k);
    return SINK_DOMAIN[k] == 0 ? CORE_PERIOD : SMP_PERIOD;
  endfunction

  function automatic void error(input int k, input string message);
    errors[k]++;
    if (errors[k] <= 5) $display("error sink %0d trigger %0d: %s", k, trigger, message);
  endfunction

  for (genvar k = 0; k < SINKS; k++) begin : g_sink
    always @(posedge sink[k]) begin
      if (counting) begin
        pulses[k]++;
        rise_time[k] = $realtime;
        if (pulses[k] == 1) first_rise[k] = $realtime;
        if (shifting && clk_scan !== 1'b1) error(k, $sformatf("pulse at %0.3f ns in shift without clk_scan", $realtime));
        if (!shifting && clk_scan !== 1'b0) error(k, $sformatf("pulse at %0.3f ns in capture with clk_scan high", $realtime));
      end
    end

    always @(negedge sink[k]) begin
      if (counting && pulses[k] > 0) begin
        automatic realtime width = $realtime - rise_time[k];
        automatic realtime wanted = shifting ? SCAN_PERIOD / 2 : period(k) / 2;
        if (width < wanted - WIDTH_TOLERANCE || width > wanted + WIDTH_TOLERANCE)
          error(k, $sformatf("pulse at %0.3f ns is %0.3f ns wide, wanted %0.3f", rise_time[k], width, wanted));
      end
    end

    always @(sink[k]) begin
      if (counting && $isunknown(sink[k])) error(k, $sformatf("unknown clock at %0.3f ns", $realtime));
    end
  end

  task automatic open_window(input bit shift);
    shifting = shift;
    for (int k = 0; k < SINKS; k++) pulses[k] = 0;
    counting = 1;
  endtask

  task automatic scan_cycles(input int count);
    repeat (count) begin
      #(SCAN_PERIOD / 2) clk_scan = 1;
      #(SCAN_PERIOD / 2) clk_scan = 0;
    end
  endtask

  initial begin
    int seed;
    int triggers;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("triggers=%d", triggers)) triggers = 200;
    void'($urandom(seed));
    for (int k = 0; k < SINKS; k++) begin
      errors[k] = 0;
      closest[k] = 1.0e9;
      latest[k] = 0;
    end

    // power-on reset in test_mode, then resets held off as the tester does
    #(4 * SLOWEST);
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_cfg_n = 1;
    #(4 * SLOWEST);

    for (trigger = 0; trigger < triggers; trigger++) begin
      // shift: every sink follows clk_scan
      open_window(1);
      scan_cycles(SHIFT_CYCLES);
      counting = 0;
      for (int k = 0; k < SINKS; k++) begin
        if (pulses[k] != SHIFT_CYCLES) error(k, $sformatf("%0d pulses in shift for %0d clk_scan pulses", pulses[k], SHIFT_CYCLES));
      end

      // capture: scan_en falls at a random phase with clk_scan parked low
      open_window(0);
      #(SLOWEST + $urandom_range(0, 1000 * int'(CORE_PERIOD * SMP_PERIOD)) / 1000.0);
      scan_en = 0;
      fall_time = $realtime;
      #(CAPTURE_WAIT * SLOWEST);
      #(SCAN_PERIOD / 2) clk_scan = 1;
      #(SCAN_PERIOD / 2) clk_scan = 0;
      #(SCAN_PERIOD / 2);
      scan_en = 1;
      counting = 0;
      for (int k = 0; k < SINKS; k++) begin
        automatic real cycles = (first_rise[k] - fall_time) / period(k);
        if (pulses[k] != 2) error(k, $sformatf("%0d capture pulses", pulses[k]));
        if (pulses[k] > 0) begin
          if (cycles < 6.0 - 1.0e-6) error(k, $sformatf("first capture pulse %0.3f fast cycles after scan_en fell", cycles));
          if (first_rise[k] - fall_time < closest[k]) closest[k] = first_rise[k] - fall_time;
        end
        if (pulses[k] == 2) begin
          if (rise_time[k] - fall_time > 9.0 * period(k))
            error(k, $sformatf("second capture pulse %0.3f fast cycles after scan_en fell", (rise_time[k] - fall_time) / period(k)));
          if (rise_time[k] - fall_time > latest[k]) latest[k] = rise_time[k] - fall_time;
        end
      end
      #(SCAN_PERIOD / 2);
    end

    for (int k = 0; k < SINKS; k++) begin
      $display("sink %0d triggers %0d errors %0d earliest %0.3f latest %0.3f cycles", k, triggers, errors[k],
               closest[k] / period(k), latest[k] / period(k));
    end
    $display("occ check done");
    $finish;
  end

endmodule
