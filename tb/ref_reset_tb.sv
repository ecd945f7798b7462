`timescale 1ns/1ps

module ref_reset_tb;

  import window_cells_pkg::*;

  localparam realtime CORE_PERIOD = 6.25;
  localparam realtime SMP_PERIOD = 8.138;
  localparam realtime SMP_PHASE = 1.709;
  localparam realtime DRIVE = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int CUT_CYCLES = 4;
  localparam int START_CYCLES = 24;
  localparam int SETTLE_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int RESPONSE_CYCLES = 40;
  localparam int READ_TRIES = 4;
  localparam int WORDS = 512;
  localparam int BANKS = 2;
  localparam int FIRST [BANKS] = '{2, 3};
  localparam int SECOND [BANKS] = '{508, 509};
  localparam logic [15:0] REF_BASE = 16'h1000;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [1:0] OKAY = 2'b00;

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

  // write_clock[b], write_data[b]: CLK and D of bank b's mem_write flop; core_synced: the core reset
  // synchronizer output; bank_load and bank_word reach the two reference macros' arrays
  `include "ref_reset.svh"

  // clocks, clk_cfg divided from clk_core with rising edges aligned
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always @(posedge clk_core) clk_cfg <= !clk_cfg;
  initial begin
    #(SMP_PHASE);
    forever #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  end

  // edges and falls of the current trial
  bit calibrating = 0;
  bit cutting = 0;
  int current_bank = 0;
  realtime start_time;
  realtime target_time;
  realtime edge_time;
  realtime synced_time;
  realtime registering_delay [BANKS] = '{-1.0, -1.0};
  int timeouts = 0;

  for (genvar b = 0; b < BANKS; b++) begin : probe
    always @(posedge write_clock[b]) begin
      if (current_bank == b) begin
        if (calibrating && registering_delay[b] < 0 && write_data[b] === 1'b1)
          registering_delay[b] = $realtime - start_time;
        if (cutting && $realtime > target_time - CORE_PERIOD / 4 && $realtime < target_time + CORE_PERIOD / 4)
          edge_time = $realtime;
      end
    end
  end

  always @(negedge core_synced) begin
    if (cutting) synced_time = $realtime;
  end

  function automatic longint picoseconds(input realtime at);
    return longint'(at * 1000.0);
  endfunction

  // host
  bit response_seen;
  logic [1:0] response;

  always @(posedge clk_cfg) begin
    if (axi_bvalid === 1'b1 && axi_bready) begin
      response_seen = 1;
      response = axi_bresp;
    end
  end

  task automatic cfg_edges(input int count);
    repeat (count) @(posedge clk_cfg);
    #(DRIVE);
  endtask

  task automatic timeout(input string what);
    timeouts++;
    $display("timeout waiting for %s at %0d ps", what, picoseconds($realtime));
  endtask

  // inputs change DRIVE after a clk_cfg edge, so a ready seen there is taken at the next edge
  task automatic write_request(input logic [15:0] address, input logic [31:0] data);
    automatic int cycles = 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    response_seen = 0;
    while ((axi_awvalid || axi_wvalid) && cycles++ < TIMEOUT_CYCLES) begin
      automatic bit address_taken = axi_awvalid && axi_awready === 1'b1;
      automatic bit data_taken = axi_wvalid && axi_wready === 1'b1;
      cfg_edges(1);
      if (address_taken) axi_awvalid = 0;
      if (data_taken) axi_wvalid = 0;
    end
    if (axi_awvalid || axi_wvalid) timeout("axi_awready and axi_wready");
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 1;
  endtask

  task automatic write_response(input int cycles);
    while (!response_seen && cycles-- > 0) cfg_edges(1);
    axi_bready = 0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] answer);
    write_request(address, data);
    write_response(TIMEOUT_CYCLES);
    if (!response_seen) timeout("axi_bvalid");
    answer = response_seen ? response : 2'bxx;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] answer);
    automatic int cycles = 0;
    axi_araddr = address;
    axi_arvalid = 1;
    while (axi_arready !== 1'b1 && cycles++ < TIMEOUT_CYCLES) cfg_edges(1);
    cfg_edges(1);
    axi_arvalid = 0;
    axi_rready = 1;
    cycles = 0;
    while (axi_rvalid !== 1'b1 && cycles++ < TIMEOUT_CYCLES) cfg_edges(1);
    if (axi_rvalid !== 1'b1) timeout($sformatf("axi_rvalid of %h", address));
    data = axi_rdata;
    answer = axi_rresp;
    cfg_edges(1);
    axi_rready = 0;
  endtask

  // STATUS bit 0 engine idle, bit 2 core reset level
  task automatic wait_ready();
    automatic logic [31:0] data;
    automatic logic [1:0] answer;
    automatic int tries = 0;
    do begin
      axi_read(STATUS, data, answer);
      if (answer === OKAY && data[0] === 1'b1 && data[2] === 1'b0) break;
      cfg_edges(1);
    end while (++tries < TIMEOUT_CYCLES / 4);
    if (tries == TIMEOUT_CYCLES / 4) timeout("STATUS with the engine idle and the core reset level low");
    cfg_edges(SETTLE_CYCLES);
  endtask

  task automatic read_reference(input int index, output logic [31:0] data, output logic [1:0] answer);
    for (int tries = 0; tries < READ_TRIES; tries++) begin
      axi_read(REF_BASE + 16'(4 * index), data, answer);
      if (answer === OKAY) break;
      cfg_edges(SETTLE_CYCLES);
    end
  endtask

  function automatic string response_name(input bit seen, input logic [1:0] value);
    if (!seen) return "none";
    case (value)
      2'b00: return "OKAY";
      2'b10: return "SLVERR";
      default: return $sformatf("%b", value);
    endcase
  endfunction

  // reference contents
  logic [31:0] expected [WORDS];

  task automatic preload();
    for (int k = 0; k < WORDS; k++) begin
      expected[k] = $urandom;
      bank_load(k % 2, k / 2, expected[k]);
    end
  endtask

  // kind 0 is no cut, 1 rst_core_n and 2 rst_cfg_n
  task automatic cut(input int kind, input bit level);
    if (kind == 1) rst_core_n = level;
    if (kind == 2) rst_cfg_n = level;
  endtask

  task automatic trial(input int index, input int bank, input int kind, input int edge_index, input realtime offset,
                       input int unsigned trial_seed);
    automatic logic [31:0] first_value;
    automatic logic [31:0] second_value;
    automatic logic [31:0] old_second;
    automatic logic [1:0] first_answer;
    automatic int changed = 0;
    automatic int unknown = 0;
    automatic string second_state = "unknown";
    automatic string summary;

    window_cells_pkg::seed = trial_seed;
    void'($urandom(trial_seed));

    // all resets, then release away from every edge
    cfg_edges(1);
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_cfg_n = 0;
    cfg_edges(RESET_CYCLES);
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_cfg_n = 1;
    cfg_edges(START_CYCLES);
    wait_ready();

    preload();
    current_bank = bank;
    old_second = expected[SECOND[bank]];
    do first_value = $urandom; while (first_value == expected[FIRST[bank]]);
    do second_value = $urandom; while (second_value == old_second);
    axi_write(REF_BASE + 16'(4 * FIRST[bank]), first_value, first_answer);
    expected[FIRST[bank]] = first_value;

    // the second write, cut so that the core synchronizer output falls at the offset from the edge
    @(posedge clk_cfg);
    start_time = $realtime;
    calibrating = kind == 0;
    if (kind != 0) begin
      target_time = start_time + registering_delay[bank] - edge_index * CORE_PERIOD;
      edge_time = -1.0;
      synced_time = -1.0;
      cutting = 1;
      $display("trial %0d window from %0d to %0d ps", index, picoseconds(target_time - CORE_PERIOD / 2),
               picoseconds(target_time + CORE_PERIOD / 2));
    end
    fork
      begin
        #(DRIVE);
        write_request(REF_BASE + 16'(4 * SECOND[bank]), second_value);
        write_response(RESPONSE_CYCLES);
      end
      if (kind != 0) begin
        #(target_time + offset - FLOP_RESET_TO_OUTPUT - $realtime);
        cut(kind, 0);
        cfg_edges(CUT_CYCLES);
        cut(kind, 1);
      end
    join
    cutting = 0;
    calibrating = 0;
    if (kind == 0 && !response_seen) timeout("axi_bvalid");
    cfg_edges(4);
    wait_ready();

    // every word through the host, compared with the arrays too
    for (int k = 0; k < WORDS; k++) begin
      automatic logic [31:0] read;
      automatic logic [1:0] answer;
      automatic logic [31:0] found = bank_word(k % 2, k / 2);
      read_reference(k, read, answer);
      if (answer !== OKAY || read !== found) begin
        changed++;
        $display("host trial %0d word %0d read %h response %b, array holds %h", index, k, read, answer, found);
      end
      if ($isunknown(found)) begin
        unknown++;
        $display("unknown trial %0d word %0d expected %h found %h", index, k, expected[k], found);
      end else if (k == SECOND[bank]) begin
        second_state = found === old_second ? "old" : found === second_value ? "new" : "other";
        if (second_state == "other" || (kind == 0 && second_state != "new")) begin
          changed++;
          $display("changed trial %0d word %0d expected %h or %h found %h", index, k, old_second, second_value,
                   found);
        end
      end else if (found !== expected[k]) begin
        changed++;
        $display("changed trial %0d word %0d expected %h found %h", index, k, expected[k], found);
      end
    end
    summary = $sformatf("trial %0d bank %0d reset %s edge %0d offset %0d ps seed %0d first %s second %s", index, bank,
                        kind == 0 ? "none" : kind == 1 ? "rst_core_n" : "rst_cfg_n", edge_index, picoseconds(offset),
                        trial_seed, response_name(1, first_answer), second_state);
    $display("%s response %s changed %0d unknown %0d synced %0d ps clock %0d ps", summary,
             response_name(response_seen, response), changed, unknown, kind == 0 ? 0 : picoseconds(synced_time),
             kind == 0 ? 0 : picoseconds(edge_time));
  endtask

  initial begin
    int base_seed;
    int seeds;
    int offsets;
    int edges;
    int index;
    realtime span;
    index = 0;
    if (!$value$plusargs("seed=%d", base_seed)) base_seed = 1;
    if (!$value$plusargs("seeds=%d", seeds)) seeds = 4;
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 5;
    if (!$value$plusargs("edges=%d", edges)) edges = 3;
    $display("model flop setup %0d hold %0d clock to output %0d reset to output %0d ps", picoseconds(FLOP_SETUP),
             picoseconds(FLOP_HOLD), picoseconds(FLOP_CLOCK_TO_OUTPUT), picoseconds(FLOP_RESET_TO_OUTPUT));
    $display("model latch setup %0d hold %0d data to output %0d reset to output %0d ps", picoseconds(LATCH_SETUP),
             picoseconds(LATCH_HOLD), picoseconds(LATCH_DATA_TO_OUTPUT), picoseconds(LATCH_RESET_TO_OUTPUT));
    $display("model gate setup %0d hold %0d clock to output %0d ps", picoseconds(GATE_SETUP), picoseconds(GATE_HOLD),
             picoseconds(GATE_CLOCK_TO_OUTPUT));

    // The synchronizer output falls inside the edge's window, early enough that the flops it clears
    // change their outputs inside the windows of the flops and of the clock gates too.
    span = FLOP_SETUP + (FLOP_HOLD < GATE_HOLD ? FLOP_HOLD : GATE_HOLD) - FLOP_RESET_TO_OUTPUT;

    for (int bank = 0; bank < BANKS; bank++) begin
      // A trial without a reset finds the bank's registering edge: the first edge at its mem_write
      // flop with D high after the second write starts.
      trial(index, bank, 0, 0, 0.0, base_seed * 1000 + index);
      if (registering_delay[bank] < 0) begin
        $display("bank %0d no registering edge found", bank);
        $finish;
      end
      $display("bank %0d registering edge %0d ps after the write started, %0.2f core cycles", bank,
               picoseconds(registering_delay[bank]), registering_delay[bank] / CORE_PERIOD);

      for (int kind = 1; kind <= 2; kind++) begin
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
          for (int step = 0; step < offsets; step++) begin
            automatic realtime offset = picoseconds(-FLOP_SETUP + (step + 0.5) * span / offsets) / 1000.0;
            for (int s = 0; s < seeds; s++) begin
              index++;
              trial(index, bank, kind, edge_index, offset, base_seed * 1000 + index);
            end
          end
        end
      end
      index++;
    end
    $display("timeouts %0d", timeouts);
    $display("ref reset check done");
    $finish;
  end

endmodule
