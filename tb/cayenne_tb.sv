`timescale 1ns/1ps

module cayenne_tb;

  // register map
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CTRL           = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD      = 16'h000C;
  localparam logic [15:0] ADDR_MAX_USERS      = 16'h0010;
  localparam logic [15:0] ADDR_PREFIX_LEN     = 16'h0014;
  localparam logic [15:0] ADDR_TAPER_LEN      = 16'h0018;
  localparam logic [15:0] ADDR_FWD_SCALE      = 16'h001C;
  localparam logic [15:0] ADDR_INV_SCALE      = 16'h0020;
  localparam logic [15:0] ADDR_ALIAS_OFFSET   = 16'h0024;
  localparam logic [15:0] ADDR_GAIN           = 16'h0028;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0030;
  localparam logic [15:0] ADDR_OVERFLOWS      = 16'h0034;
  localparam logic [15:0] ADDR_DISCARDED      = 16'h0038;
  localparam logic [15:0] ADDR_OCCASIONS      = 16'h003C;
  localparam logic [15:0] ADDR_BREAKPOINT     = 16'h0040;
  localparam logic [15:0] ADDR_TAPER          = 16'h0100;
  localparam logic [15:0] ADDR_KERNEL         = 16'h0200;
  localparam logic [15:0] ADDR_REF            = 16'h1000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CTRL_ENGINE = 1;
  localparam int CTRL_FRONT = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_PREFIX = 1;
  localparam int EXPECT_EXACT = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_SMP = 1;
  localparam int RESET_CFG = 2;

  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_BLOCKS = 64;
  localparam int AXI_TIMEOUT = 4000;
  
  // inputs change this long after the clock edge, so no sampling edge can race them
  localparam realtime DRIVE = 1.0;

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

  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  cayenne dut (
    .clk_core(clk_core), .clk_smp(clk_smp), .clk_cfg(clk_cfg), .clk_scan(clk_scan),
    .rst_core_n(rst_core_n), .rst_smp_n(rst_smp_n), .rst_cfg_n(rst_cfg_n),
    .smp_valid(smp_valid), .smp_sop(smp_sop), .smp_i(smp_i), .smp_q(smp_q),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_data(rpt_data),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // verdict
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] entry;
    logic [7:0] index;
    logic prefix;
  } expected_t;

  expected_t expected [$];
  int reports_seen = 0;

  int errors = 0;
  int max_errors = 10;
  string first_error = "";
  string test_name = "workload";
  realtime watchdog_ns = 3.0e6;

  task automatic finish_bench();
    $display("%0d reports checked", reports_seen);
    if (errors == 0 && expected.size() == 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: %0d expected reports never came, the next is %h", expected.size(), expected[0].data);
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  endtask

  function automatic void error(input string text);
    errors++;
    if (errors == 1) first_error = text;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
      $finish;
    end
  endfunction

  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        error($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_bench();
      end
    end
  end

  // random numbers of the bench itself, so that every simulator draws the same sequence
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // clocks
  localparam realtime SMP_HALF = 4.069;

  real period_ns = 7.299;
  real cfg_period_ns;
  realtime cfg_rise_time = -1.0;
  longint core_cycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    cfg_period_ns = 2 * period_ps / 1000.0;
    #2.0;
    forever begin
      clk_core = 1;
      clk_cfg = !clk_cfg;
      if (clk_cfg) cfg_rise_time = $realtime;
      #(high_ps / 1000.0);
      clk_core = 0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #3.217;
    forever begin
      clk_smp = 1;
      #SMP_HALF;
      clk_smp = 0;
      #SMP_HALF;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // case file
  logic [63:0] case_words [0:CASE_WORDS-1];
  int config_base [0:MAX_BLOCKS-1];
  int config_count [0:MAX_BLOCKS-1];
  int stream_base [0:MAX_BLOCKS-1];
  int stream_count [0:MAX_BLOCKS-1];
  int expect_base [0:MAX_BLOCKS-1];
  int expect_count [0:MAX_BLOCKS-1];
  int expect_stream [0:MAX_BLOCKS-1];
  int expect_config [0:MAX_BLOCKS-1];
  int values_base [0:MAX_BLOCKS-1];
  int values_count [0:MAX_BLOCKS-1];
  int expect_total = 0;

  task automatic load_case(input string path);
    int position;
    int kind;
    int count;
    int ident;
    for (int n = 0; n < CASE_WORDS; n++) case_words[n] = 64'h45 << 56;
    for (int n = 0; n < MAX_BLOCKS; n++) begin
      config_count[n] = -1;
      stream_count[n] = -1;
      expect_count[n] = -1;
      values_count[n] = -1;
    end
    $readmemh(path, case_words);
    position = 0;
    forever begin
      kind = int'(case_words[position][63:56]);
      count = int'(case_words[position][55:32]);
      ident = int'(case_words[position][31:0]);
      if (kind == 8'h45) break;
      if (ident >= MAX_BLOCKS || position + count >= CASE_WORDS) begin
        error($sformatf("case file %s: block %0d at word %0d out of range", path, ident, position));
        finish_bench();
      end
      case (kind)
        8'h43: begin config_base[ident] = position + 1; config_count[ident] = count; end
        8'h53: begin stream_base[ident] = position + 1; stream_count[ident] = count; end
        8'h52: begin
          expect_base[ident] = position + 2;
          expect_count[ident] = count - 1;
          expect_stream[ident] = int'(case_words[position + 1][63:32]);
          expect_config[ident] = int'(case_words[position + 1][31:16]);
          expect_total++;
        end
        8'h56: begin values_base[ident] = position + 1; values_count[ident] = count; end
        default: begin
          error($sformatf("case file %s: unknown block kind %h at word %0d", path, kind, position));
          finish_bench();
        end
      endcase
      position += count + 1;
    end
    $display("case %s: %0d words, %0d expected occasions", path, position, expect_total);
  endtask

  function automatic logic [63:0] value_of(input int block, input int index);
    if (values_count[block] <= index) begin
      error($sformatf("case file has no value %0d in block %0d", index, block));
      return 0;
    end
    return case_words[values_base[block] + index];
  endfunction

  function automatic logic [31:0] config_value(input int setup, input logic [15:0] address);
    for (int n = 0; n < config_count[setup]; n++)
      if (case_words[config_base[setup] + n][47:32] == address) return case_words[config_base[setup] + n][31:0];
    error($sformatf("setup %0d writes no register %h", setup, address));
    return 0;
  endfunction

  // AXI4-Lite master
  // one agent process performs every access, and the tasks below only hand it a request. Verilator inlines
  // tasks into their callers, so this keeps the compiled bench small.
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_BOTH = 2;

  bit axi_lock = 0;
  bit request_pending = 0;
  int request_kind;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  bit request_now;
  bit request_check;
  logic [1:0] request_response;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string request_what;
  logic [31:0] reply_data;
  logic [1:0] reply_response;
  bit reply_lost;
  bit axi_quick = 0;
  realtime read_start_time;
  realtime rvalid_rise_time;

  always @(posedge axi_rvalid) rvalid_rise_time = $realtime;

  task automatic to_cfg_edge();
    if (cfg_rise_time != $realtime) @(posedge clk_cfg);
  endtask

  // now = 1 starts the access in the cycle that begins at this clk_cfg edge
  task automatic axi_access(input int kind, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit now, input bit check,
                            input logic [1:0] expected_response, input logic [31:0] expected_data,
                            input logic [31:0] mask, input string what);
    while (axi_lock) @(posedge clk_cfg);
    axi_lock = 1;
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_now = now;
    request_check = check;
    request_response = expected_response;
    request_expected = expected_data;
    request_mask = mask;
    request_what = what;
    request_pending = 1;
    wait (!request_pending);
    axi_lock = 0;
  endtask

  task automatic agent_wait(input string channel, output bit lost);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (!rst_cfg_n) lost = 1;
      if (waited > AXI_TIMEOUT) begin
        error($sformatf("access %h: no %s", request_address, channel));
        finish_bench();
      end
      case (channel)
        "awready": done = axi_awready === 1'b1 && axi_wready === 1'b1;
        "arready": done = axi_arready === 1'b1;
        "bvalid": done = axi_bvalid === 1'b1;
        default: done = axi_rvalid === 1'b1;
      endcase
    end while (!lost && !done);
  endtask

  task automatic agent_write();
    bit lost;
    lost = 0;
    axi_awvalid = 1;
    axi_awaddr = request_address;
    axi_wvalid = 1;
    axi_wdata = request_data;
    axi_wstrb = request_strobe;
    agent_wait("awready", lost);
    #DRIVE;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_awaddr = 16'(random_word());
    axi_wdata = random_word();
    axi_wstrb = 4'(random_word());
    if (!lost) begin
      if (!axi_quick) repeat (random_range(0, 3) == 0 ? random_range(1, 3) : 0) @(posedge clk_cfg);
      #DRIVE;
      axi_bready = 1;
      agent_wait("bvalid", lost);
      reply_response = axi_bresp;
      #DRIVE;
      axi_bready = 0;
    end
    reply_lost = lost;
  endtask

  task automatic agent_read();
    bit lost;
    lost = 0;
    axi_arvalid = 1;
    axi_araddr = request_address;
    read_start_time = $realtime;
    agent_wait("arready", lost);
    #DRIVE;
    axi_arvalid = 0;
    axi_araddr = 16'(random_word());
    if (!lost) begin
      if (!axi_quick) repeat (random_range(0, 3) == 0 ? random_range(1, 3) : 0) @(posedge clk_cfg);
      #DRIVE;
      axi_rready = 1;
      agent_wait("rvalid", lost);
      reply_response = axi_rresp;
      reply_data = axi_rdata;
      #DRIVE;
      axi_rready = 0;
    end
    reply_lost = lost;
  endtask

  // write and read in one cycle; the write is served first, so the read returns the new value
  task automatic agent_both();
    bit written;
    bit read_back;
    bit write_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    int waited;
    axi_awvalid = 1;
    axi_awaddr = request_address;
    axi_wvalid = 1;
    axi_wdata = request_data;
    axi_wstrb = 4'hF;
    axi_arvalid = 1;
    axi_araddr = request_address;
    axi_bready = 1;
    axi_rready = 1;
    written = 0;
    read_back = 0;
    waited = 0;
    while (!(written && read_back)) begin
      @(posedge clk_cfg);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        error($sformatf("write and read of %h together did not complete", request_address));
        finish_bench();
      end
      write_taken = axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1;
      read_taken = axi_arvalid && axi_arready === 1'b1;
      write_answered = axi_bready && axi_bvalid === 1'b1;
      read_answered = axi_rready && axi_rvalid === 1'b1;
      if (write_answered) begin
        if (axi_bresp !== OKAY) error($sformatf("write of %h beside a read answered %b", request_address, axi_bresp));
        written = 1;
      end
      if (read_answered) begin
        if (!written) error($sformatf("read of %h answered before the write presented with it", request_address));
        if (axi_rresp !== OKAY || axi_rdata !== request_data)
          error($sformatf("read of %h beside a write gave %h (%b), expected the written %h", request_address,
                          axi_rdata, axi_rresp, request_data));
        read_back = 1;
      end
      #DRIVE;
      if (write_taken) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
      end
      if (read_taken) axi_arvalid = 0;
      if (write_answered) axi_bready = 0;
      if (read_answered) axi_rready = 0;
    end
    reply_lost = 0;
    reply_response = OKAY;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      reply_response = 2'bxx;
      reply_data = 'x;
      if (!request_now) @(posedge clk_cfg);
      #DRIVE;
      case (request_kind)
        ACCESS_WRITE: agent_write();
        ACCESS_READ: agent_read();
        default: agent_both();
      endcase
      if (request_check) begin
        if (reply_lost) error($sformatf("%s: access %h lost to a cfg reset", request_what, request_address));
        else if (reply_response !== request_response)
          error($sformatf("%s: %s %h (data %h, strobe %b) answered %b, expected %b", request_what,
                          request_kind == ACCESS_READ ? "read" : "write", request_address, request_data,
                          request_strobe, reply_response, request_response));
        else if (request_kind == ACCESS_READ && reply_response == OKAY &&
                 (reply_data & request_mask) !== (request_expected & request_mask))
          error($sformatf("%s: read %h gave %h, expected %h", request_what, request_address, reply_data,
                          request_expected));
      end
      request_pending = 0;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit now, output logic [1:0] response, output bit lost);
    axi_access(ACCESS_WRITE, address, data, strobe, now, 0, OKAY, 0, 0, "");
    response = reply_response;
    lost = reply_lost;
  endtask

  task automatic axi_read(input logic [15:0] address, input bit now,
                          output logic [31:0] data, output logic [1:0] response, output bit lost);
    axi_access(ACCESS_READ, address, 0, 4'hF, now, 0, OKAY, 0, 0, "");
    data = reply_data;
    response = reply_response;
    lost = reply_lost;
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected_response, input string what);
    axi_access(ACCESS_WRITE, address, data, strobe, 0, 1, expected_response, 0, 0, what);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input string what);
    axi_access(ACCESS_WRITE, address, data, 4'hF, 0, 1, OKAY, 0, 0, what);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected_data, input logic [31:0] mask,
                            input logic [1:0] expected_response, input string what);
    axi_access(ACCESS_READ, address, 0, 4'hF, 0, 1, expected_response, expected_data, mask, what);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(ACCESS_READ, address, 0, 4'hF, 0, 0, OKAY, 0, 0, "");
    if (reply_lost) error($sformatf("read %h lost to a cfg reset", address));
    data = reply_data;
    response = reply_response;
  endtask

  task automatic expect_count_register(input logic [15:0] address, input int count, input string what);
    read_check(address, count, 32'hFFFF_FFFF, OKAY, what);
  endtask

  task automatic write_and_read(input logic [15:0] address, input logic [31:0] data);
    axi_access(ACCESS_BOTH, address, data, 4'hF, 0, 0, OKAY, 0, 0, "");
  endtask

  // AXI protocol checks
  bit monitor_on = 0;
  bit hold_write_response = 0;
  bit hold_read_response = 0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (monitor_on && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0)
        error($sformatf("AXI ready or valid high in cfg reset (aw %b w %b b %b ar %b r %b)", axi_awready,
                        axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      hold_write_response = 0;
      hold_read_response = 0;
    end else if (monitor_on) begin
      if (axi_awready !== axi_wready) error($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
      if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid)) error("awready without both write valids");
      if (hold_write_response && !(axi_bvalid === 1'b1 && axi_bresp === held_bresp))
        error("write response withdrawn or changed before bready");
      if (hold_read_response && !(axi_rvalid === 1'b1 && axi_rresp === held_rresp && axi_rdata === held_rdata))
        error("read response withdrawn or changed before rready");
      if (axi_bvalid === 1'b1 && axi_bresp !== OKAY && axi_bresp !== SLVERR)
        error($sformatf("bresp %b is neither OKAY nor SLVERR", axi_bresp));
      if (axi_rvalid === 1'b1 && axi_rresp !== OKAY && axi_rresp !== SLVERR)
        error($sformatf("rresp %b is neither OKAY nor SLVERR", axi_rresp));
      if (axi_rvalid === 1'b1 && axi_rresp === SLVERR && axi_rdata !== 32'h0)
        error($sformatf("SLVERR read returns %h, not 0", axi_rdata));
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) error("AXI outputs unknown");
      hold_write_response = axi_bvalid === 1'b1 && !axi_bready;
      hold_read_response = axi_rvalid === 1'b1 && !axi_rready;
      held_bresp = axi_bresp;
      held_rresp = axi_rresp;
      held_rdata = axi_rdata;
    end
  end

  // engine idle in STATUS against ENGINE_EN as written
  // The ENGINE_EN term of the engine rule decides an access only while the idle level of the disabled engine
  // is still crossing after ENGINE_EN rises. A STATUS read takes the same slave cycles as an engine-rule
  // write, so a read that finds the engine idle with ENGINE_EN set means that window can be reached.
  // The AXI ports are sampled on falling clk_cfg edges, where neither the slave nor the bench changes them.
  bit engine_enabled = 0;
  logic [15:0] taken_write_address;
  logic [31:0] taken_write_data;
  logic [15:0] taken_read_address;

  always @(negedge rst_cfg_n) engine_enabled = 0;

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      engine_enabled = 0;
    end else begin
      if (axi_awvalid && axi_awready === 1'b1) begin
        taken_write_address = axi_awaddr;
        taken_write_data = axi_wdata;
      end
      if (axi_arvalid && axi_arready === 1'b1) taken_read_address = axi_araddr;
      if (axi_bready && axi_bvalid === 1'b1 && axi_bresp === OKAY && taken_write_address[15:2] == ADDR_CTRL[15:2])
        engine_enabled = taken_write_data[0];
      if (axi_rready && axi_rvalid === 1'b1 && axi_rresp === OKAY && taken_read_address[15:2] == ADDR_STATUS[15:2])
        idle_clear_when_enabled: assert (!(engine_enabled && axi_rdata[0]))
          else error("STATUS shows the engine idle while ENGINE_EN is set, so an engine-rule write would pass");
    end
  end

  // sample driver
  bit stream_active = 0;
  bit stream_abort = 0;
  int gap_percent = 0;

  task automatic idle_sample();
    smp_valid = 0;
    smp_sop = random_word() % 7 == 0;
    smp_i = 12'(random_word());
    smp_q = 12'(random_word());
  endtask

  always @(posedge clk_smp) begin
    #DRIVE;
    if (!stream_active) idle_sample();
  end

  int stream_request;
  bit stream_request_now;
  bit stream_request_abortable;
  bit stream_pending = 0;
  longint stream_last_cycle;
  int pattern_length;
  int pattern_period;

  // returns the clk_core count at the edge that takes the last sample of the stream
  task automatic send_stream(input int stream, input bit now, output longint last_cycle, input bit abortable = 0);
    if (stream_count[stream] < 0) begin
      error($sformatf("case file has no stream %0d", stream));
      finish_bench();
    end
    wait (!stream_pending);
    stream_request = stream;
    stream_request_now = now;
    stream_request_abortable = abortable;
    stream_pending = 1;
    wait (!stream_pending);
    last_cycle = stream_last_cycle;
  endtask

  // valid samples with random parts and smp_sop on every period-th one, the first included
  task automatic send_pattern(input int length, input int period);
    wait (!stream_pending);
    stream_request = -1;
    stream_request_now = 0;
    stream_request_abortable = 0;
    pattern_length = length;
    pattern_period = period;
    stream_pending = 1;
    wait (!stream_pending);
  endtask

  initial begin
    logic [63:0] word;
    int length;
    forever begin
      wait (stream_pending);
      if (!stream_request_now) @(posedge clk_smp);
      stream_active = 1;
      length = stream_request < 0 ? pattern_length : stream_count[stream_request];
      #DRIVE;
      for (int n = 0; n < length && !(stream_request_abortable && stream_abort); n++) begin
        while (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
          idle_sample();
          @(posedge clk_smp);
          #DRIVE;
        end
        if (stream_request < 0) begin
          word = 64'(random_word() & 32'hFF_FFFF);
          word[24] = n % pattern_period == 0;
        end else word = case_words[stream_base[stream_request] + n];
        smp_valid = 1;
        smp_sop = word[24];
        smp_i = word[23:12];
        smp_q = word[11:0];
        @(posedge clk_smp);
        stream_last_cycle = core_cycle;
        #DRIVE;
      end
      idle_sample();
      stream_active = 0;
      stream_pending = 0;
    end
  end

  // report stream
  int ready_mode = READY_HIGH;
  int stretch_left = 0;

  always @(posedge clk_core) begin
    #DRIVE;
    case (ready_mode)
      READY_HIGH: rpt_ready = 1;
      READY_LOW: rpt_ready = 0;
      READY_RANDOM: rpt_ready = random_word() % 2 == 0;
      default: begin
        if (stretch_left > 0) stretch_left--;
        else begin
          rpt_ready = !rpt_ready;
          stretch_left = rpt_ready ? random_range(0, 12) : random_range(20, 3000);
        end
      end
    endcase
  end

  int pending [0:MAX_BLOCKS-1];
  longint fourth_report_cycle [0:MAX_BLOCKS-1];
  longint last_sample_cycle [0:MAX_BLOCKS-1];

  function automatic string fields(input logic [63:0] word);
    return $sformatf("occ %0d user %0d delay %0d kernel %0d mag %0d gain (%0d, %0d)", word[63:60], word[59:57],
                     word[56:48], word[47:45], word[44:32], $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  // occasion < 0 keeps the occasion number of the case file; prefix = 1 allows any leading part of the reports
  task automatic push_expected(input int entry, input int occasion, input bit prefix);
    expected_t item;
    if (expect_count[entry] < 0) begin
      error($sformatf("case file has no expectation %0d", entry));
      finish_bench();
    end
    for (int n = 0; n < expect_count[entry]; n++) begin
      item.data = case_words[expect_base[entry] + n];
      if (occasion >= 0) item.data[63:60] = 4'(occasion);
      item.entry = 16'(entry);
      item.index = 8'(n);
      item.prefix = prefix;
      expected.push_back(item);
    end
    pending[entry] = expect_count[entry];
    fourth_report_cycle[entry] = -1;
  endtask

  task automatic take_report(input logic [63:0] word);
    expected_t head;
    reports_seen++;
    while (expected.size() > 0 && expected[0].prefix && expected[0].data[59:0] !== word[59:0]) begin
      head = expected[0];
      while (expected.size() > 0 && expected[0].entry == head.entry) void'(expected.pop_front());
      pending[head.entry] = 0;
    end
    if (expected.size() == 0) begin
      error($sformatf("unexpected report %h (%s)", word, fields(word)));
      return;
    end
    head = expected.pop_front();
    if (!head.prefix && word !== head.data)
      error($sformatf("report %0d of case occasion %0d: got %h (%s), expected %h (%s)", head.index, head.entry,
                      word, fields(word), head.data, fields(head.data)));
    pending[head.entry]--;
    if (head.index == 3) fourth_report_cycle[head.entry] = core_cycle;
  endtask

  logic last_valid = 0;
  logic last_ready = 0;
  logic [63:0] last_data = 0;
  bit core_reset_hit = 0;

  always @(negedge rst_core_n or negedge rst_cfg_n) core_reset_hit = 1;

  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_cfg_n) begin
      if (monitor_on && rpt_valid !== 1'b0) error("rpt_valid high in core reset");
      last_valid = 0;
    end else if (monitor_on) begin
      if (core_reset_hit) last_valid = 0;
      core_reset_hit = 0;
      if (rpt_valid === 1'bx) error("rpt_valid unknown");
      if (last_valid && !last_ready && !(rpt_valid === 1'b1 && rpt_data === last_data))
        error($sformatf("report %h withdrawn or changed before its handshake", last_data));
      if (rpt_valid === 1'b1 && rpt_ready) take_report(rpt_data);
      last_valid = rpt_valid === 1'b1;
      last_ready = rpt_ready;
      last_data = rpt_data;
    end
  end

  task automatic wait_done(input int entry, input real limit_us);
    realtime stop;
    stop = $realtime + limit_us * 1000.0;
    while (pending[entry] > 0) begin
      @(posedge clk_core);
      if ($realtime > stop) begin
        error($sformatf("case occasion %0d: %0d of %0d reports missing after %0.0f us", entry, pending[entry],
                        expect_count[entry], limit_us));
        finish_bench();
      end
    end
  endtask

  function automatic int required_left();
    int count;
    count = 0;
    foreach (expected[n]) if (!expected[n].prefix) count++;
    return count;
  endfunction

  task automatic wait_all_done(input real limit_us);
    realtime stop;
    stop = $realtime + limit_us * 1000.0;
    while (required_left() > 0) begin
      @(posedge clk_core);
      if ($realtime > stop) begin
        error($sformatf("%0d reports missing after %0.0f us, the next: %h (%s)", expected.size(), limit_us,
                        expected[0].data, fields(expected[0].data)));
        finish_bench();
      end
    end
  endtask

  task automatic expect_quiet(input real microseconds);
    int seen_before;
    seen_before = reports_seen;
    wait_us(microseconds);
    if (reports_seen != seen_before) error($sformatf("%0d reports where none may come", reports_seen - seen_before));
  endtask

  // send one case occasion and push its reports
  task automatic run_occasion(input int entry, input int occasion, input bit blocking);
    longint last;
    push_expected(entry, occasion, 0);
    send_stream(expect_stream[entry], 0, last);
    last_sample_cycle[entry] = last;
    if (blocking) wait_done(entry, 400.0);
  endtask

  // resets and set-up
  task automatic wait_core_status();
    logic [31:0] data;
    logic [1:0] response;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(ADDR_STATUS, data, response);
      if (response === OKAY && data[3:2] == 2'b00) return;
      core_cycles(8);
    end
    error("STATUS still shows a reset level");
    finish_bench();
  endtask

  task automatic wait_engine_idle();
    logic [31:0] data;
    logic [1:0] response;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      read_register(ADDR_STATUS, data, response);
      if (response === OKAY && data[0]) return;
      core_cycles(20);
    end
    error("engine never idle in STATUS");
    finish_bench();
  endtask

  // power-on takes two resets. A four-state simulator resets on the first, where the synchronizers go from X
  // to 0. Verilator starts every flop at 0, so its synchronizers fall only on the second, and a flop behind
  // them on a gated clock sees no other reset edge.
  task automatic start_bench();
    #1.0;
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_cfg_n = 0;
    core_cycles(20);
    rst_core_n = 1;
    rst_smp_n = 1;
    rst_cfg_n = 1;
    core_cycles(6);
    #(random_range(0, 7000) / 1000.0);
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_cfg_n = 0;
    core_cycles(20);
    #(random_range(0, 7000) / 1000.0);
    rst_cfg_n = 1;
    #(random_range(0, 9000) / 1000.0);
    rst_core_n = 1;
    #(random_range(0, 9000) / 1000.0);
    rst_smp_n = 1;
    repeat (3) @(posedge clk_cfg);
    monitor_on = 1;
    wait_core_status();
  endtask

  task automatic set_ctrl(input int value);
    write_register(ADDR_CTRL, value, "CTRL");
  endtask

  task automatic load_config(input int setup, input bit with_reference);
    logic [63:0] word;
    for (int n = 0; n < config_count[setup]; n++) begin
      word = case_words[config_base[setup] + n];
      if (with_reference || word[47:32] < ADDR_REF)
        write_register(word[47:32], word[31:0], $sformatf("setup %0d", setup));
    end
  endtask

  function automatic logic [31:0] register_mask(input logic [15:0] address);
    if (address == ADDR_MAX_USERS || address == ADDR_TAPER_LEN) return 32'h3F;
    if (address == ADDR_PREFIX_LEN || address == ADDR_FWD_SCALE || address == ADDR_INV_SCALE ||
        address == ADDR_ALIAS_OFFSET) return 32'h1FF;
    if (address == ADDR_GAIN || (address >= ADDR_BREAKPOINT && address < ADDR_BREAKPOINT + 28) ||
        (address >= ADDR_TAPER && address < ADDR_TAPER + 128)) return 32'hFFFF;
    if (address >= ADDR_KERNEL && address < ADDR_KERNEL + 128 && address[3:0] == 0) return 32'hF;
    return 32'hFFFF_FFFF;
  endfunction

  // reference bins are read only at a few places, because each takes a handshake with the core
  task automatic check_config(input int setup, input int reference_reads);
    logic [63:0] word;
    int bin;
    for (int n = 0; n < config_count[setup]; n++) begin
      word = case_words[config_base[setup] + n];
      if (word[47:32] < ADDR_REF)
        read_check(word[47:32], word[31:0] & register_mask(word[47:32]), 32'hFFFF_FFFF, OKAY, "read-back");
    end
    for (int n = 0; n < reference_reads; n++) begin
      bin = n == 0 ? 0 : n == 1 ? 511 : random_range(1, 510);
      read_check(ADDR_REF + 16'(4 * bin), config_value(setup, ADDR_REF + 16'(4 * bin)), 32'hFFFF_FFFF, OKAY,
                 "reference read-back");
    end
  endtask

  task automatic check_reset_values();
    logic [15:0] address [$];
    logic [31:0] value [$];
    address = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_THRESHOLD, ADDR_MAX_USERS, ADDR_PREFIX_LEN, ADDR_TAPER_LEN,
                ADDR_FWD_SCALE, ADDR_INV_SCALE, ADDR_ALIAS_OFFSET, ADDR_GAIN, ADDR_FRAMING_ERRORS, ADDR_OVERFLOWS,
                ADDR_DISCARDED, ADDR_OCCASIONS};
    value = '{value_of(0, 0), 0, 3, 32'h0001_0000, 4, 32, 0, 32'h1FF, 32'h1FF, 16, 32'h1000, 0, 0, 0, 0};
    for (int j = 0; j < 7; j++) begin
      address.push_back(ADDR_BREAKPOINT + 16'(4 * j));
      value.push_back(0);
    end
    for (int j = 0; j < 32; j++) begin
      address.push_back(ADDR_TAPER + 16'(4 * j));
      value.push_back(32'hFFFF);
    end
    for (int q = 0; q < 8; q++) begin
      address.push_back(ADDR_KERNEL + 16'(16 * q));
      value.push_back(0);
      for (int t = 0; t < int'(value_of(0, 1)); t++) begin
        address.push_back(ADDR_KERNEL + 16'(16 * q + 4 + 4 * t));
        value.push_back(t == 0 ? 32'h7FFF_0000 : 0);
      end
    end
    foreach (address[n]) read_check(address[n], value[n], 32'hFFFF_FFFF, OKAY, "reset value");
  endtask

  task automatic read_occasions(output int count);
    logic [31:0] data;
    logic [1:0] response;
    read_register(ADDR_OCCASIONS, data, response);
    if (response !== OKAY) error($sformatf("OCCASIONS read answered %b", response));
    count = int'(data);
  endtask

  task automatic bring_up(input int setup);
    start_bench();
    check_reset_values();
    load_config(setup, 1);
    check_config(setup, 4);
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    core_cycles(20);
  endtask

  // workload: one symbol every 250 us
  task automatic test_workload();
    realtime start;
    longint worst;
    longint cycles;
    watchdog_ns = 1.6e6;
    bring_up(0);
    ready_mode = READY_HIGH;
    start = $realtime;
    for (int entry = 0; entry < expect_total; entry++) begin
      while ($realtime < start + entry * 250000.0) @(posedge clk_smp);
      run_occasion(entry, -1, 0);
    end
    wait_all_done(300.0);
    worst = 0;
    for (int entry = 0; entry < expect_total; entry++) begin
      cycles = fourth_report_cycle[entry] - last_sample_cycle[entry];
      if (fourth_report_cycle[entry] < 0) error($sformatf("case occasion %0d has no fourth report", entry));
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE users4_cycles %0d", worst);
    if (worst > 20000) error($sformatf("fourth report %0d clk_core cycles after the last sample, over 20000", worst));
    expect_count_register(ADDR_OCCASIONS, expect_total, "OCCASIONS");
    expect_count_register(ADDR_DISCARDED, 0, "DISCARDED");
    expect_count_register(ADDR_FRAMING_ERRORS, 0, "FRAMING_ERRORS");
    expect_count_register(ADDR_OVERFLOWS, 0, "OVERFLOWS");
  endtask

  task automatic test_users8();
    watchdog_ns = 1.0e6;
    bring_up(0);
    gap_percent = 10;
    for (int entry = 0; entry < expect_total; entry++) run_occasion(entry, -1, 1);
    expect_count_register(ADDR_OCCASIONS, expect_total, "OCCASIONS");
  endtask

  // report back-pressure: the queue fills, an occasion waits, a symbol waits in the buffer
  task automatic test_backpressure();
    realtime first_published;
    watchdog_ns = 2.5e6;
    bring_up(0);
    gap_percent = 5;
    ready_mode = READY_LOW;
    run_occasion(0, -1, 0);
    first_published = $realtime;
    wait_us(10.0);
    run_occasion(1, -1, 0);
    while ($realtime < first_published + 240000.0) @(posedge clk_core);
    run_occasion(2, -1, 0);
    wait_us(100.0);
    if (reports_seen != 0) error($sformatf("%0d reports passed while rpt_ready was low", reports_seen));
    ready_mode = READY_RANDOM;
    wait_us(40.0);
    ready_mode = READY_STRETCH;
    wait_done(1, 2000.0);
    core_cycles(700);
    run_occasion(3, -1, 0);
    wait_done(2, 2000.0);
    ready_mode = READY_LOW;
    wait_us(150.0);
    ready_mode = READY_RANDOM;
    wait_all_done(1000.0);
    ready_mode = READY_HIGH;
    expect_count_register(ADDR_OCCASIONS, 4, "OCCASIONS");
    expect_count_register(ADDR_OVERFLOWS, 0, "OVERFLOWS");
  endtask

  // framing errors, overflow and the front disabled inside a symbol
  task automatic test_framing();
    longint last;
    watchdog_ns = 2.0e6;
    bring_up(0);
    gap_percent = 10;
    run_occasion(0, -1, 1);
    expect_count_register(ADDR_FRAMING_ERRORS, 0, "FRAMING_ERRORS after a clean symbol");
    run_occasion(1, -1, 1);
    expect_count_register(ADDR_FRAMING_ERRORS, 2, "FRAMING_ERRORS after two restarts");
    run_occasion(2, -1, 1);
    expect_count_register(ADDR_FRAMING_ERRORS, int'(value_of(1, 0)), "FRAMING_ERRORS");

    // the third stream meets the buffer still holding the second
    run_occasion(3, -1, 0);
    wait_us(10.0);
    run_occasion(4, -1, 0);
    send_stream(5, 0, last);
    wait_done(3, 400.0);
    wait_done(4, 400.0);
    expect_count_register(ADDR_OVERFLOWS, int'(value_of(1, 1)), "OVERFLOWS");
    core_cycles(700);
    run_occasion(5, -1, 1);

    // FRONT_EN cleared in the middle of stream 7
    fork
      send_stream(7, 0, last);
      begin
        repeat (300) @(posedge clk_smp);
        set_ctrl(CTRL_ENGINE);
      end
    join
    wait_us(2.0);
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    wait_us(1.0);
    run_occasion(6, -1, 1);
    expect_count_register(ADDR_FRAMING_ERRORS, int'(value_of(1, 0)), "FRAMING_ERRORS at the end");
    expect_count_register(ADDR_OVERFLOWS, int'(value_of(1, 1)), "OVERFLOWS at the end");
    expect_count_register(ADDR_OCCASIONS, 7, "OCCASIONS");
  endtask

  // the disabled engine releases symbols and counts them
  task automatic test_disabled();
    longint last;
    int discarded;
    watchdog_ns = 1.5e6;
    bring_up(0);
    set_ctrl(CTRL_FRONT);
    wait_engine_idle();
    gap_percent = 10;
    for (int stream = 0; stream < 3; stream++) send_stream(stream, 0, last);
    wait_us(5.0);
    discarded = int'(value_of(1, 0));
    expect_count_register(ADDR_DISCARDED, discarded, "DISCARDED");
    expect_count_register(ADDR_OCCASIONS, 0, "OCCASIONS while disabled");
    expect_count_register(ADDR_OVERFLOWS, 0, "OVERFLOWS while disabled");
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    expect_quiet(80.0);
    run_occasion(0, -1, 1);
    expect_count_register(ADDR_OCCASIONS, 1, "OCCASIONS");

    // stream 5 waits behind occasion 2 and is discarded when ENGINE_EN clears before that occasion ends
    run_occasion(1, -1, 0);
    wait_us(10.0);
    send_stream(5, 0, last);
    wait_us(5.0);
    set_ctrl(CTRL_FRONT);
    wait_done(1, 400.0);
    wait_engine_idle();
    expect_count_register(ADDR_DISCARDED, discarded + 1, "DISCARDED after a waiting symbol");
    expect_count_register(ADDR_OCCASIONS, 2, "OCCASIONS after a waiting symbol");

    // a symbol published shortly before the enable
    send_stream(1, 0, last);
    wait_us(3.0);
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    expect_quiet(60.0);
    expect_count_register(ADDR_DISCARDED, discarded + 2, "DISCARDED at the end");
    expect_count_register(ADDR_OCCASIONS, 2, "OCCASIONS at the end");
  endtask

  task automatic test_ties();
    watchdog_ns = 1.0e6;
    bring_up(0);
    gap_percent = 5;
    for (int entry = 0; entry < expect_total; entry++) run_occasion(entry, -1, 1);
  endtask

  task automatic apply_any_time(input int setup);
    write_register(ADDR_THRESHOLD, config_value(setup, ADDR_THRESHOLD), "THRESHOLD");
    write_register(ADDR_MAX_USERS, config_value(setup, ADDR_MAX_USERS), "MAX_USERS");
  endtask

  task automatic test_edges();
    longint last;
    watchdog_ns = 1.5e6;
    bring_up(0);
    gap_percent = 5;
    for (int entry = 0; entry < 4; entry++) begin
      apply_any_time(expect_config[entry]);
      run_occasion(entry, -1, 1);
    end

    // new THRESHOLD and MAX_USERS written during an occasion act on the next one only
    apply_any_time(expect_config[4]);
    run_occasion(4, -1, 0);
    core_cycles(3000);
    apply_any_time(expect_config[5]);
    wait_done(4, 400.0);
    core_cycles(200);
    run_occasion(5, -1, 0);
    expect_quiet(80.0);
    apply_any_time(expect_config[6]);
    run_occasion(6, -1, 1);

    // a gain that drives the reported parts to both saturation limits
    set_ctrl(CTRL_FRONT);
    wait_engine_idle();
    apply_any_time(expect_config[7]);
    write_register(ADDR_GAIN, config_value(expect_config[7], ADDR_GAIN), "GAIN");
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    run_occasion(7, -1, 1);
    expect_count_register(ADDR_OCCASIONS, 8, "OCCASIONS");
  endtask

  // SLVERR cases
  task automatic test_slverr();
    logic [15:0] unmapped [15] = '{16'h002C, 16'h005C, 16'h0060, 16'h00FC, 16'h0180, 16'h01FC, 16'h020C,
                                   16'h021C, 16'h0280, 16'h0300, 16'h0FFC, 16'h1800, 16'h2000, 16'h8000, 16'hFFFC};
    logic [15:0] engine_registers [8] = '{ADDR_FWD_SCALE, ADDR_INV_SCALE, ADDR_ALIAS_OFFSET, ADDR_GAIN,
                                          ADDR_BREAKPOINT + 12, ADDR_KERNEL + 32, ADDR_KERNEL + 84, ADDR_REF + 28};
    logic [15:0] front_registers [3] = '{ADDR_PREFIX_LEN, ADDR_TAPER_LEN, ADDR_TAPER + 8};
    logic [15:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMING_ERRORS, ADDR_OVERFLOWS, ADDR_DISCARDED,
                                   ADDR_OCCASIONS};
    logic [31:0] data;
    logic [31:0] original;
    logic [1:0] response;
    longint last;
    watchdog_ns = 1.5e6;
    start_bench();
    check_reset_values();

    // addresses and values that are refused
    read_check(16'h0003, value_of(0, 0), 32'hFFFF_FFFF, OKAY, "ID with the low address bits set");
    foreach (unmapped[n]) begin
      read_check(unmapped[n], 0, 32'hFFFF_FFFF, SLVERR, "unmapped read");
      write_check(unmapped[n], 32'h1234_5678, 4'hF, SLVERR, "unmapped write");
    end
    write_check(ADDR_MAX_USERS, 0, 4'hF, SLVERR, "MAX_USERS 0");
    write_check(ADDR_MAX_USERS, 9, 4'hF, SLVERR, "MAX_USERS 9");
    write_check(ADDR_TAPER_LEN, 33, 4'hF, SLVERR, "TAPER_LEN 33");
    write_check(ADDR_MAX_USERS, 32'h0000_0104, 4'hF, SLVERR, "MAX_USERS with high bits");
    write_check(ADDR_TAPER_LEN, 32'h8000_0010, 4'hF, SLVERR, "TAPER_LEN with high bits");
    foreach (read_only[n]) write_check(read_only[n], 32'hFFFF_FFFF, 4'hF, SLVERR, "read-only register");
    write_check(ADDR_THRESHOLD, 32'h5555_AAAA, 4'b0111, SLVERR, "THRESHOLD with strobes");
    write_check(ADDR_THRESHOLD, 32'h5555_AAAA, 4'b0000, SLVERR, "THRESHOLD without strobes");
    write_check(ADDR_GAIN, 32'h0000_2222, 4'b0001, SLVERR, "GAIN with strobes");
    write_check(ADDR_TAPER + 12, 32'h0000_1111, 4'b1110, SLVERR, "TAPER with strobes");
    write_check(ADDR_KERNEL + 4, 32'h1111_2222, 4'b1100, SLVERR, "KERNEL TAP with strobes");
    check_reset_values();
    write_check(ADDR_TAPER_LEN, 32, 4'hF, OKAY, "TAPER_LEN 32");
    write_check(ADDR_MAX_USERS, 8, 4'hF, OKAY, "MAX_USERS 8");
    write_check(ADDR_MAX_USERS, 1, 4'hF, OKAY, "MAX_USERS 1");

    load_config(0, 1);
    check_config(0, 4);

    // byte strobes on the reference
    original = config_value(0, ADDR_REF + 20);
    write_check(ADDR_REF + 20, 32'hA1B2_C3D4, 4'b0101, OKAY, "reference with strobes");
    read_check(ADDR_REF + 20, {original[31:24], 8'hB2, original[15:8], 8'hD4}, 32'hFFFF_FFFF, OKAY,
               "reference after a masked write");
    write_check(ADDR_REF + 20, 32'h0000_0000, 4'b0000, OKAY, "reference with no strobe");
    read_check(ADDR_REF + 20, {original[31:24], 8'hB2, original[15:8], 8'hD4}, 32'hFFFF_FFFF, OKAY,
               "reference after an empty write");
    write_register(ADDR_REF + 20, original, "reference restored");
    write_and_read(ADDR_THRESHOLD, 32'h0BAD_F00D);
    write_register(ADDR_THRESHOLD, config_value(0, ADDR_THRESHOLD), "THRESHOLD restored");

    // accesses right after ENGINE_EN rises, the first in the earliest cycle that the slave takes
    axi_quick = 1;
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    axi_access(ACCESS_READ, ADDR_STATUS, 0, 4'hF, 1, 1, OKAY, 0, 0, "STATUS right after ENGINE_EN");
    set_ctrl(CTRL_FRONT);
    wait_engine_idle();
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    axi_access(ACCESS_WRITE, ADDR_GAIN, 32'h0000_0123, 4'hF, 1, 1, SLVERR, 0, 0, "GAIN right after ENGINE_EN");
    axi_access(ACCESS_READ, ADDR_REF + 12, 0, 4'hF, 1, 1, SLVERR, 0, 32'hFFFF_FFFF,
               "reference read right after ENGINE_EN");
    axi_access(ACCESS_WRITE, ADDR_BREAKPOINT + 4, 32'h0000_0456, 4'hF, 1, 1, SLVERR, 0, 0,
               "BREAKPOINT right after ENGINE_EN");
    axi_quick = 0;
    read_check(ADDR_GAIN, config_value(0, ADDR_GAIN), 32'hFFFF_FFFF, OKAY, "GAIN kept");
    read_check(ADDR_BREAKPOINT + 4, config_value(0, ADDR_BREAKPOINT + 4), 32'hFFFF_FFFF, OKAY, "BREAKPOINT kept");

    // protected registers while enabled
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    core_cycles(20);
    foreach (engine_registers[n])
      write_check(engine_registers[n], 32'h0000_0001, 4'hF, SLVERR, "engine register while enabled");
    foreach (front_registers[n])
      write_check(front_registers[n], 32'h0000_0001, 4'hF, SLVERR, "front register while enabled");
    read_check(ADDR_REF + 28, 0, 32'hFFFF_FFFF, SLVERR, "reference read while enabled");
    write_register(ADDR_THRESHOLD, config_value(0, ADDR_THRESHOLD), "THRESHOLD while enabled");
    write_register(ADDR_MAX_USERS, config_value(0, ADDR_MAX_USERS), "MAX_USERS while enabled");
    check_config(0, 0);

    // reference accesses during an occasion, first enabled, then with ENGINE_EN cleared
    run_occasion(0, -1, 0);
    core_cycles(1000);
    read_check(ADDR_REF + 40, 0, 32'hFFFF_FFFF, SLVERR, "reference read during an occasion");
    write_check(ADDR_REF + 40, 32'h7FFF_7FFF, 4'hF, SLVERR, "reference write during an occasion");
    set_ctrl(CTRL_FRONT);
    core_cycles(1000);
    read_check(ADDR_STATUS, 32'h0, 32'h1, OKAY, "STATUS engine busy after ENGINE_EN cleared");
    read_check(ADDR_REF + 44, 0, 32'hFFFF_FFFF, SLVERR, "reference read while the engine finishes");
    write_check(ADDR_REF + 44, 32'h7FFF_7FFF, 4'hF, SLVERR, "reference write while the engine finishes");
    write_check(ADDR_REF + 2044, 32'h7FFF_7FFF, 4'b0011, SLVERR, "masked reference write while the engine finishes");
    write_check(ADDR_FWD_SCALE, 32'h0000_0001, 4'hF, SLVERR, "engine register while the engine finishes");
    wait_done(0, 400.0);
    wait_engine_idle();
    read_check(ADDR_REF + 40, config_value(0, ADDR_REF + 40), 32'hFFFF_FFFF, OKAY, "reference 10 unchanged");
    read_check(ADDR_REF + 44, config_value(0, ADDR_REF + 44), 32'hFFFF_FFFF, OKAY, "reference 11 unchanged");
    read_check(ADDR_REF + 2044, config_value(0, ADDR_REF + 2044), 32'hFFFF_FFFF, OKAY, "reference 511 unchanged");
    write_register(ADDR_FWD_SCALE, config_value(0, ADDR_FWD_SCALE), "FWD_SCALE once idle");
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    run_occasion(1, -1, 1);

    // core status during a core reset
    set_ctrl(CTRL_FRONT);
    wait_engine_idle();
    @(posedge clk_core);
    #(random_range(100, 7000) / 1000.0);
    rst_core_n = 0;
    repeat (4) @(posedge clk_cfg);
    read_check(ADDR_STATUS, 0, 32'hFFFF_FFFF, SLVERR, "STATUS in core reset");
    read_check(ADDR_DISCARDED, 0, 32'hFFFF_FFFF, SLVERR, "DISCARDED in core reset");
    read_check(ADDR_OCCASIONS, 0, 32'hFFFF_FFFF, SLVERR, "OCCASIONS in core reset");
    read_check(ADDR_REF + 8, 0, 32'hFFFF_FFFF, SLVERR, "reference read in core reset");
    write_check(ADDR_REF + 8, 32'h1111_1111, 4'hF, SLVERR, "reference write in core reset");
    write_check(ADDR_GAIN, 32'h0000_0123, 4'hF, SLVERR, "engine register in core reset");
    read_check(ADDR_THRESHOLD, config_value(0, ADDR_THRESHOLD), 32'hFFFF_FFFF, OKAY, "THRESHOLD in core reset");
    read_check(ADDR_FRAMING_ERRORS, 0, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS in core reset");
    read_check(ADDR_ID, value_of(0, 0), 32'hFFFF_FFFF, OKAY, "ID in core reset");
    #(random_range(100, 7000) / 1000.0);
    rst_core_n = 1;
    wait_core_status();
    expect_count_register(ADDR_OCCASIONS, 0, "OCCASIONS after a core reset");
    expect_count_register(ADDR_DISCARDED, 0, "DISCARDED after a core reset");
    read_check(ADDR_REF + 8, config_value(0, ADDR_REF + 8), 32'hFFFF_FFFF, OKAY, "reference 2 after a core reset");
    check_config(0, 2);
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    run_occasion(2, -1, 1);
  endtask

  // resets at random phases of an occasion
  int next_stream = 0;

  function automatic int pick_entry();
    int entry;
    entry = next_stream % expect_total;
    next_stream++;
    return entry;
  endfunction

  task automatic assert_reset(input int which, input bit level);
    case (which)
      RESET_CORE: rst_core_n = level;
      RESET_SMP: rst_smp_n = level;
      default: rst_cfg_n = level;
    endcase
  endtask

  task automatic wait_domain_edge(input int which);
    case (which)
      RESET_CORE: @(posedge clk_core);
      RESET_SMP: @(posedge clk_smp);
      default: @(posedge clk_cfg);
    endcase
  endtask

  function automatic string reset_name(input int which);
    if (which == RESET_CORE) return "rst_core_n";
    if (which == RESET_SMP) return "rst_smp_n";
    return "rst_cfg_n";
  endfunction

  task automatic settle_and_check(input string what);
    int occasions;
    int entry;
    wait_core_status();
    read_occasions(occasions);
    entry = pick_entry();
    run_occasion(entry, (occasions + 1) % 16, 1);
    if (errors > 0) $display("  after %s", what);
  endtask

  // an AXI access, a sample and rpt_ready in the first cycle after the synchronizers release
  task automatic first_cycle_after(input int which, input int victim, input int follower, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    longint last;
    fork
      begin
        repeat (2) wait_domain_edge(which);
        to_cfg_edge();
        if (which == RESET_CFG) begin
          axi_read(ADDR_ID, 1, data, response, lost);
          if (response !== OKAY || data !== value_of(0, 0))
            error($sformatf("%s: first read of ID gave %h (%b)", what, data, response));
          load_config(0, 0);
          set_ctrl(CTRL_ENGINE | CTRL_FRONT);
        end else begin
          axi_read(ADDR_THRESHOLD, 1, data, response, lost);
          if (response !== OKAY || data !== config_value(0, ADDR_THRESHOLD))
            error($sformatf("%s: first read of THRESHOLD gave %h (%b)", what, data, response));
        end
      end
      begin
        if (which == RESET_SMP) repeat (2) @(posedge clk_smp);
        else begin
          repeat (2) @(posedge clk_core);
          @(posedge clk_smp);
        end
        if (which != RESET_CFG) push_expected(follower, 0, 1);
        send_stream(expect_stream[follower], 1, last);
      end
      begin
        if (which == RESET_SMP) begin
          repeat (2) @(posedge clk_smp);
          @(posedge clk_core);
        end else repeat (2) @(posedge clk_core);
        ready_mode = READY_HIGH;
      end
    join
  endtask

  // phase: 0 capture, 1 load, 2 transform, 3 rebuild of user 0
  task automatic reset_event(input int which, input int phase);
    string what;
    int victim;
    int follower;
    int outcome;
    int occasions;
    int hold;
    int seen_before;
    longint last;
    case (phase)
      0: what = {reset_name(which), " in capture"};
      1: what = {reset_name(which), " in load"};
      2: what = {reset_name(which), " in transform"};
      default: what = {reset_name(which), " in rebuild"};
    endcase
    $display("reset event: %s", what);
    read_occasions(occasions);
    victim = pick_entry();
    follower = pick_entry();
    seen_before = reports_seen;

    // only rst_smp_n lets a loaded occasion finish, the other resets may cut its reports short
    outcome = phase == 0 || phase == 1 ? EXPECT_NONE : which == RESET_SMP ? EXPECT_EXACT : EXPECT_PREFIX;
    if (outcome != EXPECT_NONE) push_expected(victim, (occasions + 1) % 16, outcome == EXPECT_PREFIX);

    stream_abort = 0;
    fork
      send_stream(expect_stream[victim], 0, last, 1);
      begin
        wait (stream_active);
        if (phase == 0) begin
          repeat (random_range(2, stream_count[expect_stream[victim]] - 2)) @(posedge clk_smp);
        end else begin
          wait (!stream_active);
          core_cycles(phase == 1 ? random_range(10, 450) : phase == 2 ? random_range(700, 2800) :
                      random_range(5900, 6350));
        end
        #(random_range(0, 8000) / 1000.0);
        ready_mode = READY_LOW;
        assert_reset(which, 0);
        hold = random_range(1, 20);
        repeat (hold) wait_domain_edge(which);
        #(random_range(0, 8000) / 1000.0);
        assert_reset(which, 1);

        // the victim stops at the next clk_smp edge, one edge before the follower starts
        stream_abort = 1;
        first_cycle_after(which, victim, follower, what);
      end
    join
    stream_abort = 0;

    // the loaded occasion and the follower may still report
    core_cycles(16000);
    $display("  %0d reports from the interrupted occasion and the follower", reports_seen - seen_before);
    if (outcome == EXPECT_EXACT) wait_done(victim, 200.0);
    if (which == RESET_SMP) begin
      expect_count_register(ADDR_FRAMING_ERRORS, 0, $sformatf("FRAMING_ERRORS after %s", what));
      expect_count_register(ADDR_OVERFLOWS, 0, $sformatf("OVERFLOWS after %s", what));
    end
    settle_and_check(what);
  endtask

  // core reset while the reference is written: every bin is either written or refused
  task automatic reference_reset_event(input int tries);
    int start_bin;
    int first;
    int bin;
    logic [31:0] fresh [16];
    logic [1:0] answers [16];
    logic [31:0] data;
    logic [31:0] old;
    logic [1:0] response;
    bit lost;
    string pattern;
    realtime asserted;
    realtime released;
    $display("reset event: rst_core_n during reference loads");
    set_ctrl(CTRL_FRONT);
    wait_engine_idle();
    start_bin = int'(value_of(1, 0));
    for (int attempt = 0; attempt < tries; attempt++) begin
      first = start_bin + 16 * (attempt % 4);
      for (int n = 0; n < 16; n++) fresh[n] = value_of(1, first - start_bin + n + 1);
      fork
        for (int n = 0; n < 16; n++) axi_write(ADDR_REF + 16'(4 * (first + n)), fresh[n], 4'hF, 0, answers[n], lost);
        begin
          core_cycles(random_range(20, 400));
          #(random_range(0, 7000) / 1000.0);
          rst_core_n = 0;
          asserted = $realtime;
          core_cycles(random_range(0, 20));
          #(random_range(100, 7000) / 1000.0);
          rst_core_n = 1;
          released = $realtime;
        end
      join
      pattern = "";
      foreach (answers[n]) pattern = {pattern, answers[n] === OKAY ? "o" : answers[n] === SLVERR ? "s" : "?"};
      $display("  bins %0d to %0d answered %s, rst_core_n low from %0.3f to %0.3f ns", first, first + 15, pattern,
               asserted, released);
      wait_core_status();
      for (int n = 0; n < 16; n++) begin
        bin = first + n;
        old = config_value(0, ADDR_REF + 16'(4 * bin));
        read_register(ADDR_REF + 16'(4 * bin), data, response);
        if (response !== OKAY) error($sformatf("reference %0d read-back answered %b", bin, response));
        else if (answers[n] === OKAY && data !== fresh[n])
          error($sformatf("reference %0d: write answered OKAY, but reads %h, not %h", bin, data, fresh[n]));
        else if (answers[n] === SLVERR && data !== old && data !== fresh[n])
          error($sformatf("reference %0d: refused write left %h, neither old %h nor new %h", bin, data, old, fresh[n]));
        else if (answers[n] !== OKAY && answers[n] !== SLVERR)
          error($sformatf("reference %0d: write answered %b", bin, answers[n]));
      end
      for (int kept = 0; kept < 2; kept++)
        read_check(ADDR_REF + 16'(4 * kept), config_value(0, ADDR_REF + 16'(4 * kept)), 32'hFFFF_FFFF, OKAY,
                   "reference bin kept across a core reset");
      read_check(ADDR_REF + 16'(4 * (first - 1)), config_value(0, ADDR_REF + 16'(4 * (first - 1))), 32'hFFFF_FFFF,
                 OKAY, "reference bin below the load");
      read_check(ADDR_REF + 16'(4 * (first + 16)), config_value(0, ADDR_REF + 16'(4 * (first + 16))), 32'hFFFF_FFFF,
                 OKAY, "reference bin above the load");
      for (int n = 0; n < 16; n++)
        write_register(ADDR_REF + 16'(4 * (first + n)), config_value(0, ADDR_REF + 16'(4 * (first + n))),
                       "reference restored");
    end
    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
    settle_and_check("rst_core_n during reference loads");
  endtask

  // one-cycle core reset while enabled and idle: no stale symbol may start an occasion
  task automatic short_reset_event();
    $display("reset event: one-cycle rst_core_n while idle");
    core_cycles(100);
    @(posedge clk_core);
    #(random_range(100, 7000) / 1000.0);
    rst_core_n = 0;
    #(period_ns);
    rst_core_n = 1;
    expect_quiet(80.0);
    wait_core_status();
    expect_count_register(ADDR_OCCASIONS, 0, "OCCASIONS after a one-cycle core reset");
    settle_and_check("a one-cycle rst_core_n");
  endtask

  // a STATUS read that ends before the smp reset level may clear must show it. The pulses spread the phase
  // of clk_cfg at the synchronizer's release evenly over one clk_cfg period.
  task automatic smp_level_event(input int pulses);
    realtime asserted;
    realtime level_end;
    real target;
    real phase;
    real distance;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int checked;
    $display("reset event: STATUS across short rst_smp_n pulses");
    checked = 0;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      @(posedge clk_smp);
      #(random_range(100, 8000) / 1000.0);
      rst_smp_n = 0;
      asserted = $realtime;
      repeat (random_range(10, 14)) @(posedge clk_smp);

      // release after the clk_smp edge whose second successor lies nearest the target phase
      target = cfg_period_ns * (pulse + 0.5) / pulses;
      do begin
        @(posedge clk_smp);
        phase = $realtime + 4 * SMP_HALF - cfg_rise_time;
        phase = phase - cfg_period_ns * $floor(phase / cfg_period_ns);
        distance = phase > target ? phase - target : target - phase;
        if (distance > cfg_period_ns / 2) distance = cfg_period_ns - distance;
      end while (distance > 0.9);
      #(random_range(100, 7000) / 1000.0);
      rst_smp_n = 1;

      // the synchronizer releases on the second clk_smp edge at the earliest, the level eight edges later
      axi_quick = 1;
      fork
        begin
          repeat (10) @(posedge clk_smp);
          level_end = $realtime;
        end
        begin
          repeat (2) @(posedge clk_smp);
          @(posedge clk_cfg);
          axi_read(ADDR_STATUS, 1, data, response, lost);
        end
      join
      axi_quick = 0;
      if (response !== OKAY) error($sformatf("STATUS read after a rst_smp_n pulse answered %b", response));
      else if (read_start_time - 2 * cfg_period_ns >= asserted && rvalid_rise_time <= level_end) begin
        checked++;
        if (!data[3])
          error($sformatf("STATUS %h from a read at %0.3f to %0.3f ns, before the smp reset level may clear at %0.3f ns",
                          data, read_start_time, rvalid_rise_time, level_end));
      end

      // one more edge for a slow synchronizer, then the two cfg flops
      @(posedge clk_smp);
      repeat (3) @(posedge clk_cfg);
      read_check(ADDR_STATUS, 0, 32'h8, OKAY, "STATUS bit 3 once the smp reset level has cleared");
    end
    $display("  %0d of %0d STATUS reads inside the smp reset level", checked, pulses);
    if (checked == 0) error("no STATUS read fell inside the smp reset level");
    settle_and_check("short rst_smp_n pulses");
  endtask

  task automatic test_resets();
    int phases [4];
    int swap;
    watchdog_ns = 6.0e6;
    bring_up(0);
    run_occasion(pick_entry(), 1, 1);
    for (int which = 0; which < 3; which++) begin
      for (int n = 0; n < 4; n++) phases[n] = n;
      for (int n = 3; n > 0; n--) begin
        swap = random_range(0, n);
        {phases[n], phases[swap]} = {phases[swap], phases[n]};
      end
      foreach (phases[n]) reset_event(which, phases[n]);
    end
    reference_reset_event(8);
    smp_level_event(12);
    short_reset_event();
  endtask

  // FRAMING_ERRORS and OVERFLOWS past bit 14, DISCARDED past bit 10
  task automatic test_counters();
    int occasions;
    watchdog_ns = 8.0e6;
    bring_up(0);

    // with PREFIX_LEN 0 every smp_sop is a first symbol sample, and each after the first restarts the capture
    send_pattern(int'(value_of(1, 0)), 1);
    wait_us(1.0);
    expect_count_register(ADDR_FRAMING_ERRORS, int'(value_of(1, 1)), "FRAMING_ERRORS after a smp_sop burst");
    expect_count_register(ADDR_OVERFLOWS, 0, "OVERFLOWS after a smp_sop burst");

    // the first occasion fills the report queue, the second waits on it and the third symbol stays in the buffer
    ready_mode = READY_LOW;
    run_occasion(0, -1, 0);
    wait_us(10.0);
    run_occasion(1, -1, 0);
    occasions = 1;
    while (occasions < 2) begin
      wait_us(5.0);
      read_occasions(occasions);
    end
    core_cycles(700);
    run_occasion(2, -1, 0);
    wait_us(2.0);

    // every smp_sop now meets the held buffer
    send_pattern(int'(value_of(1, 3)), 1);
    wait_us(1.0);
    expect_count_register(ADDR_OVERFLOWS, int'(value_of(1, 4)), "OVERFLOWS after a burst on a held buffer");
    expect_count_register(ADDR_FRAMING_ERRORS, int'(value_of(1, 2)), "FRAMING_ERRORS after the held buffer");
    if (reports_seen != 0) error($sformatf("%0d reports passed while rpt_ready was low", reports_seen));
    ready_mode = READY_HIGH;
    wait_all_done(1000.0);
    expect_count_register(ADDR_OCCASIONS, 3, "OCCASIONS");

    // symbols released by the disabled engine
    set_ctrl(CTRL_FRONT);
    wait_engine_idle();
    send_pattern(int'(value_of(1, 5)) * int'(value_of(1, 6)), int'(value_of(1, 6)));
    wait_us(2.0);
    expect_count_register(ADDR_DISCARDED, int'(value_of(1, 7)), "DISCARDED");
    expect_count_register(ADDR_OVERFLOWS, int'(value_of(1, 4)), "OVERFLOWS after the released symbols");
    expect_count_register(ADDR_FRAMING_ERRORS, int'(value_of(1, 2)), "FRAMING_ERRORS at the end");
    expect_count_register(ADDR_OCCASIONS, 3, "OCCASIONS at the end");
  endtask

  // each test runs in a process of its own, which keeps every compiled process small
  bit test_go = 0;
  bit test_done = 0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "users8") begin
      test_users8();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "framing") begin
      test_framing();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "slverr") begin
      test_slverr();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "disabled") begin
      test_disabled();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ties") begin
      test_ties();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "edges") begin
      test_edges();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "counters") begin
      test_counters();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (!(test_name inside {"workload", "users8", "backpressure", "framing", "resets", "slverr", "disabled", "ties",
                            "edges", "counters"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial begin
    string path;
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (longint'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(random_word());
    path = {"tests/cases/", test_name, ".hex"};
    void'($value$plusargs("case=%s", path));
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
    load_case(path);
    for (int n = 0; n < MAX_BLOCKS; n++) begin
      pending[n] = 0;
      fourth_report_cycle[n] = -1;
      last_sample_cycle[n] = -1;
    end
    test_go = 1;
    wait (test_done);
    wait_all_done(500.0);
    ready_mode = READY_HIGH;
    expect_quiet(20.0);
    while (expected.size() > 0 && expected[0].prefix) void'(expected.pop_front());
    finish_bench();
  end

endmodule
