diff -ru -x __pycache__ -x '*.hex' a/tb/cayenne_tb.sv b/tb/cayenne_tb.sv
--- a/tb/cayenne_tb.sv	2026-12-22 21:22:38.541070926 +0000
+++ b/tb/cayenne_tb.sv	2026-12-22 22:27:47.053371150 +0000
@@ -14,6 +14,7 @@
   localparam logic [15:0] ADDR_INV_SCALE      = 16'h0020;
   localparam logic [15:0] ADDR_ALIAS_OFFSET   = 16'h0024;
   localparam logic [15:0] ADDR_GAIN           = 16'h0028;
+  localparam logic [15:0] ADDR_RESULT         = 16'h002C;
   localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0030;
   localparam logic [15:0] ADDR_OVERFLOWS      = 16'h0034;
   localparam logic [15:0] ADDR_DISCARDED      = 16'h0038;
@@ -113,6 +114,7 @@
 
   expected_t expected [$];
   int reports_seen = 0;
+  int result_reads = 0;
 
   int errors = 0;
   int max_errors = 10;
@@ -122,6 +124,7 @@
 
   task automatic finish_bench();
     $display("%0d reports checked", reports_seen);
+    $display("%0d RESULT reads checked against the sequence of results", result_reads);
     if (errors == 0 && expected.size() == 0)
       $display("BENCH PASS");
     else if (errors == 0)
@@ -819,10 +822,109 @@
     if (reports_seen != seen_before) error($sformatf("%0d reports where none may come", reports_seen - seen_before));
   endtask
 
+  // RESULT
+  // result_last is the value RESULT holds, result_due the values of occasions still to finish, in order. A read
+  // may return result_last or the first due value, and never a later or an older one.
+  logic [31:0] result_last = 0;
+  logic [31:0] result_due [$];
+  bit result_watch = 0;
+
+  function automatic logic [31:0] result_of(input int entry, input int occasion);
+    logic [31:0] word;
+    word = 32'(value_of(2, entry));
+    if (occasion >= 0) word[11:8] = 4'(occasion);
+    return word;
+  endfunction
+
+  function automatic logic [31:0] result_final();
+    return result_due.size() > 0 ? result_due[result_due.size() - 1] : result_last;
+  endfunction
+
+  function automatic void result_reset(input logic [31:0] value);
+    result_last = value;
+    result_due.delete();
+  endfunction
+
+  function automatic void result_step(input logic [31:0] data, input logic [1:0] response, input string what);
+    result_reads++;
+    if (response !== OKAY) begin
+      error($sformatf("%s: RESULT read answered %b", what, response));
+    end else if (result_due.size() > 0 && data === result_due[0]) begin
+      result_last = result_due.pop_front();
+    end else if (data !== result_last) begin
+      error($sformatf("%s: RESULT %h, expected %h%s", what, data, result_last,
+                      result_due.size() > 0 ? $sformatf(" or next %h", result_due[0]) : ""));
+      result_reset(data);
+    end
+  endfunction
+
+  // Reads RESULT while result_watch is set. It waits for a clk_cfg edge and a little more between reads, so that
+  // an access of the test, which takes the agent at the edge, always goes first.
+  initial begin
+    logic [31:0] data;
+    logic [1:0] response;
+    forever begin
+      wait (result_watch);
+      @(posedge clk_cfg);
+      #DRIVE;
+      read_register(ADDR_RESULT, data, response);
+      if (result_watch) result_step(data, response, "RESULT watch");
+    end
+  end
+
+  task automatic await_result(input string what, input real limit_us = 60.0);
+    logic [31:0] data;
+    logic [1:0] response;
+    realtime stop;
+    stop = $realtime + limit_us * 1000.0;
+    while (result_due.size() > 0) begin
+      if ($realtime > stop) begin
+        error($sformatf("%s: RESULT still %h after %0.0f us, expected %h", what, result_last, limit_us,
+                        result_due[0]));
+        result_reset(result_final());
+      end else begin
+        read_register(ADDR_RESULT, data, response);
+        result_step(data, response, what);
+      end
+    end
+  endtask
+
+  task automatic expect_result(input logic [31:0] value, input string what);
+    read_check(ADDR_RESULT, value, 32'hFFFF_FFFF, OKAY, what);
+  endtask
+
+  // STATUS showing the engine idle, and the next read already returns the last occasion's RESULT. The watch
+  // takes its turn between the STATUS reads, but not between the last two reads.
+  task automatic idle_then_result(input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    int attempt;
+    attempt = 0;
+    do begin
+      if (attempt++ > 20000) begin
+        error("engine never idle in STATUS");
+        finish_bench();
+      end
+      if (result_watch && attempt > 1) begin
+        @(posedge clk_cfg);
+        #DRIVE;
+      end
+      read_register(ADDR_STATUS, data, response);
+    end while (!(response === OKAY && data[0]));
+    read_register(ADDR_RESULT, data, response);
+    if (response !== OKAY || data !== result_final())
+      error($sformatf("%s: RESULT after STATUS showed the engine idle gave %h (%b), expected %h", what, data,
+                      response, result_final()));
+    else if (result_due.size() > 1)
+      error($sformatf("%s: RESULT never showed %h", what, result_due[0]));
+    result_reset(result_final());
+  endtask
+
   // send one case occasion and push its reports
   task automatic run_occasion(input int entry, input int occasion, input bit blocking);
     longint last;
     push_expected(entry, occasion, 0);
+    result_due.push_back(result_of(entry, occasion));
     send_stream(expect_stream[entry], 0, last);
     last_sample_cycle[entry] = last;
     if (blocking) wait_done(entry, 400.0);
@@ -926,8 +1028,8 @@
     logic [31:0] value [$];
     address = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_THRESHOLD, ADDR_MAX_USERS, ADDR_PREFIX_LEN, ADDR_TAPER_LEN,
                 ADDR_FWD_SCALE, ADDR_INV_SCALE, ADDR_ALIAS_OFFSET, ADDR_GAIN, ADDR_FRAMING_ERRORS, ADDR_OVERFLOWS,
-                ADDR_DISCARDED, ADDR_OCCASIONS};
-    value = '{value_of(0, 0), 0, 3, 32'h0001_0000, 4, 32, 0, 32'h1FF, 32'h1FF, 16, 32'h1000, 0, 0, 0, 0};
+                ADDR_DISCARDED, ADDR_OCCASIONS, ADDR_RESULT};
+    value = '{value_of(0, 0), 0, 3, 32'h0001_0000, 4, 32, 0, 32'h1FF, 32'h1FF, 16, 32'h1000, 0, 0, 0, 0, 0};
     for (int j = 0; j < 7; j++) begin
       address.push_back(ADDR_BREAKPOINT + 16'(4 * j));
       value.push_back(0);
@@ -972,10 +1074,12 @@
     watchdog_ns = 1.6e6;
     bring_up(0);
     ready_mode = READY_HIGH;
+    result_watch = 1;
     start = $realtime;
     for (int entry = 0; entry < expect_total; entry++) begin
       while ($realtime < start + entry * 250000.0) @(posedge clk_smp);
       run_occasion(entry, -1, 0);
+      await_result($sformatf("workload occasion %0d", entry + 1), 250.0);
     end
     wait_all_done(300.0);
     worst = 0;
@@ -996,7 +1100,11 @@
     watchdog_ns = 1.0e6;
     bring_up(0);
     gap_percent = 10;
-    for (int entry = 0; entry < expect_total; entry++) run_occasion(entry, -1, 1);
+    result_watch = 1;
+    for (int entry = 0; entry < expect_total; entry++) begin
+      run_occasion(entry, -1, 1);
+      await_result($sformatf("users8 occasion %0d", entry + 1));
+    end
     expect_count_register(ADDR_OCCASIONS, expect_total, "OCCASIONS");
   endtask
 
@@ -1006,6 +1114,7 @@
     watchdog_ns = 2.5e6;
     bring_up(0);
     gap_percent = 5;
+    result_watch = 1;
     ready_mode = READY_LOW;
     run_occasion(0, -1, 0);
     first_published = $realtime;
@@ -1014,6 +1123,10 @@
     while ($realtime < first_published + 240000.0) @(posedge clk_core);
     run_occasion(2, -1, 0);
     wait_us(100.0);
+
+    // the first occasion has queued its reports and finished, and the second waits on the full queue
+    expect_result(result_of(0, -1), "RESULT before the reports leave");
+    expect_count_register(ADDR_OCCASIONS, 2, "OCCASIONS while the second occasion waits");
     if (reports_seen != 0) error($sformatf("%0d reports passed while rpt_ready was low", reports_seen));
     ready_mode = READY_RANDOM;
     wait_us(40.0);
@@ -1037,6 +1150,7 @@
     watchdog_ns = 2.0e6;
     bring_up(0);
     gap_percent = 10;
+    result_watch = 1;
     run_occasion(0, -1, 1);
     expect_count_register(ADDR_FRAMING_ERRORS, 0, "FRAMING_ERRORS after a clean symbol");
     run_occasion(1, -1, 1);
@@ -1089,6 +1203,7 @@
     expect_count_register(ADDR_OVERFLOWS, 0, "OVERFLOWS while disabled");
     set_ctrl(CTRL_ENGINE | CTRL_FRONT);
     expect_quiet(80.0);
+    result_watch = 1;
     run_occasion(0, -1, 1);
     expect_count_register(ADDR_OCCASIONS, 1, "OCCASIONS");
 
@@ -1099,7 +1214,7 @@
     wait_us(5.0);
     set_ctrl(CTRL_FRONT);
     wait_done(1, 400.0);
-    wait_engine_idle();
+    idle_then_result("occasion ended with ENGINE_EN cleared");
     expect_count_register(ADDR_DISCARDED, discarded + 1, "DISCARDED after a waiting symbol");
     expect_count_register(ADDR_OCCASIONS, 2, "OCCASIONS after a waiting symbol");
 
@@ -1110,12 +1225,14 @@
     expect_quiet(60.0);
     expect_count_register(ADDR_DISCARDED, discarded + 2, "DISCARDED at the end");
     expect_count_register(ADDR_OCCASIONS, 2, "OCCASIONS at the end");
+    expect_result(result_of(1, -1), "RESULT after discarded symbols");
   endtask
 
   task automatic test_ties();
     watchdog_ns = 1.0e6;
     bring_up(0);
     gap_percent = 5;
+    result_watch = 1;
     for (int entry = 0; entry < expect_total; entry++) run_occasion(entry, -1, 1);
   endtask
 
@@ -1129,12 +1246,16 @@
     watchdog_ns = 1.5e6;
     bring_up(0);
     gap_percent = 5;
+    result_watch = 1;
     for (int entry = 0; entry < 4; entry++) begin
       apply_any_time(expect_config[entry]);
       run_occasion(entry, -1, 1);
+      await_result($sformatf("edges occasion %0d", entry + 1));
     end
 
-    // new THRESHOLD and MAX_USERS written during an occasion act on the next one only
+    // New THRESHOLD and MAX_USERS written during an occasion act on the next one only. The fifth occasion ends
+    // by THRESHOLD in a search after its last report, while the sixth symbol waits in the buffer, so the sixth
+    // occasion starts as soon as the fifth finishes.
     apply_any_time(expect_config[4]);
     run_occasion(4, -1, 0);
     core_cycles(3000);
@@ -1143,28 +1264,38 @@
     core_cycles(200);
     run_occasion(5, -1, 0);
     expect_quiet(80.0);
+    await_result("occasions with THRESHOLD and MAX_USERS written during the first");
     apply_any_time(expect_config[6]);
     run_occasion(6, -1, 1);
 
     // a gain that drives the reported parts to both saturation limits
     set_ctrl(CTRL_FRONT);
-    wait_engine_idle();
+    idle_then_result("eight users");
     apply_any_time(expect_config[7]);
     write_register(ADDR_GAIN, config_value(expect_config[7], ADDR_GAIN), "GAIN");
     set_ctrl(CTRL_ENGINE | CTRL_FRONT);
     run_occasion(7, -1, 1);
-    expect_count_register(ADDR_OCCASIONS, 8, "OCCASIONS");
+    await_result("saturated gains");
+
+    // one user allowed and none above THRESHOLD, with ENGINE_EN cleared while it runs
+    apply_any_time(expect_config[8]);
+    run_occasion(8, -1, 0);
+    core_cycles(200);
+    set_ctrl(CTRL_FRONT);
+    idle_then_result("MAX_USERS 1 with no peak");
+    expect_quiet(20.0);
+    expect_count_register(ADDR_OCCASIONS, 9, "OCCASIONS");
   endtask
 
   // SLVERR cases
   task automatic test_slverr();
-    logic [15:0] unmapped [15] = '{16'h002C, 16'h005C, 16'h0060, 16'h00FC, 16'h0180, 16'h01FC, 16'h020C,
+    logic [15:0] unmapped [15] = '{16'h0080, 16'h005C, 16'h0060, 16'h00FC, 16'h0180, 16'h01FC, 16'h020C,
                                    16'h021C, 16'h0280, 16'h0300, 16'h0FFC, 16'h1800, 16'h2000, 16'h8000, 16'hFFFC};
     logic [15:0] engine_registers [8] = '{ADDR_FWD_SCALE, ADDR_INV_SCALE, ADDR_ALIAS_OFFSET, ADDR_GAIN,
                                           ADDR_BREAKPOINT + 12, ADDR_KERNEL + 32, ADDR_KERNEL + 84, ADDR_REF + 28};
     logic [15:0] front_registers [3] = '{ADDR_PREFIX_LEN, ADDR_TAPER_LEN, ADDR_TAPER + 8};
-    logic [15:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMING_ERRORS, ADDR_OVERFLOWS, ADDR_DISCARDED,
-                                   ADDR_OCCASIONS};
+    logic [15:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMING_ERRORS, ADDR_OVERFLOWS, ADDR_DISCARDED,
+                                   ADDR_OCCASIONS, ADDR_RESULT};
     logic [31:0] data;
     logic [31:0] original;
     logic [1:0] response;
@@ -1243,6 +1374,7 @@
     core_cycles(1000);
     read_check(ADDR_REF + 40, 0, 32'hFFFF_FFFF, SLVERR, "reference read during an occasion");
     write_check(ADDR_REF + 40, 32'h7FFF_7FFF, 4'hF, SLVERR, "reference write during an occasion");
+    expect_result(0, "RESULT during the first occasion");
     set_ctrl(CTRL_FRONT);
     core_cycles(1000);
     read_check(ADDR_STATUS, 32'h0, 32'h1, OKAY, "STATUS engine busy after ENGINE_EN cleared");
@@ -1251,7 +1383,7 @@
     write_check(ADDR_REF + 2044, 32'h7FFF_7FFF, 4'b0011, SLVERR, "masked reference write while the engine finishes");
     write_check(ADDR_FWD_SCALE, 32'h0000_0001, 4'hF, SLVERR, "engine register while the engine finishes");
     wait_done(0, 400.0);
-    wait_engine_idle();
+    idle_then_result("occasion ended with ENGINE_EN cleared");
     read_check(ADDR_REF + 40, config_value(0, ADDR_REF + 40), 32'hFFFF_FFFF, OKAY, "reference 10 unchanged");
     read_check(ADDR_REF + 44, config_value(0, ADDR_REF + 44), 32'hFFFF_FFFF, OKAY, "reference 11 unchanged");
     read_check(ADDR_REF + 2044, config_value(0, ADDR_REF + 2044), 32'hFFFF_FFFF, OKAY, "reference 511 unchanged");
@@ -1259,9 +1391,15 @@
     set_ctrl(CTRL_ENGINE | CTRL_FRONT);
     run_occasion(1, -1, 1);
 
-    // core status during a core reset
+    // writes to RESULT change nothing, whatever the strobes
     set_ctrl(CTRL_FRONT);
-    wait_engine_idle();
+    idle_then_result("second occasion");
+    write_check(ADDR_RESULT, 32'hFFFF_FFFF, 4'hF, SLVERR, "RESULT write");
+    write_check(ADDR_RESULT, 32'h0000_0000, 4'b0011, SLVERR, "RESULT write with strobes");
+    write_check(ADDR_RESULT, 32'h0000_0000, 4'b0000, SLVERR, "RESULT write without strobes");
+    expect_result(result_of(1, -1), "RESULT after writes");
+
+    // core status during a core reset
     @(posedge clk_core);
     #(random_range(100, 7000) / 1000.0);
     rst_core_n = 0;
@@ -1269,6 +1407,7 @@
     read_check(ADDR_STATUS, 0, 32'hFFFF_FFFF, SLVERR, "STATUS in core reset");
     read_check(ADDR_DISCARDED, 0, 32'hFFFF_FFFF, SLVERR, "DISCARDED in core reset");
     read_check(ADDR_OCCASIONS, 0, 32'hFFFF_FFFF, SLVERR, "OCCASIONS in core reset");
+    read_check(ADDR_RESULT, 0, 32'hFFFF_FFFF, SLVERR, "RESULT in core reset");
     read_check(ADDR_REF + 8, 0, 32'hFFFF_FFFF, SLVERR, "reference read in core reset");
     write_check(ADDR_REF + 8, 32'h1111_1111, 4'hF, SLVERR, "reference write in core reset");
     write_check(ADDR_GAIN, 32'h0000_0123, 4'hF, SLVERR, "engine register in core reset");
@@ -1277,13 +1416,75 @@
     read_check(ADDR_ID, value_of(0, 0), 32'hFFFF_FFFF, OKAY, "ID in core reset");
     #(random_range(100, 7000) / 1000.0);
     rst_core_n = 1;
+    result_reset(0);
     wait_core_status();
     expect_count_register(ADDR_OCCASIONS, 0, "OCCASIONS after a core reset");
     expect_count_register(ADDR_DISCARDED, 0, "DISCARDED after a core reset");
+    expect_result(0, "RESULT after a core reset");
     read_check(ADDR_REF + 8, config_value(0, ADDR_REF + 8), 32'hFFFF_FFFF, OKAY, "reference 2 after a core reset");
     check_config(0, 2);
     set_ctrl(CTRL_ENGINE | CTRL_FRONT);
     run_occasion(2, -1, 1);
+    await_result("first occasion after a core reset");
+    result_after_core_reset();
+  endtask
+
+  // Each try gives RESULT a value with a one-user occasion, releases rst_core_n just after a clk_cfg edge and
+  // reads RESULT from a given clk_cfg cycle on, back to back until OKAY or once. The earliest start that answers
+  // OKAY is the first cycle after the core reset level clears, and it must read 0.
+  task automatic core_reset_reads(input int start, input bit once, inout int first_okay, inout int last_refused);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit lost;
+    int occasions;
+    int offset;
+    realtime released;
+    read_occasions(occasions);
+    run_occasion(3, (occasions + 1) % 16, 1);
+    await_result("one user before a core reset");
+    @(posedge clk_cfg);
+    #DRIVE;
+    rst_core_n = 0;
+    repeat (3) @(posedge clk_cfg);
+    #DRIVE;
+    rst_core_n = 1;
+    released = cfg_rise_time;
+    result_reset(0);
+    axi_quick = 1;
+    repeat (start) @(posedge clk_cfg);
+    do begin
+      to_cfg_edge();
+      offset = $rtoi(($realtime - released) / cfg_period_ns + 0.5);
+      axi_read(ADDR_RESULT, 1, data, response, lost);
+      if (response === OKAY && data === 0 && !lost) begin
+        if (offset < first_okay) first_okay = offset;
+      end else if (response === SLVERR) begin
+        if (offset > last_refused) last_refused = offset;
+      end else begin
+        error($sformatf("RESULT read %0d clk_cfg cycles after a core reset gave %h (%b)", offset, data, response));
+      end
+    end while (!once && response !== OKAY && offset < 40);
+    axi_quick = 0;
+    if (last_refused >= first_okay)
+      error($sformatf("RESULT read OKAY %0d clk_cfg cycles after a core reset, but SLVERR after %0d", first_okay,
+                      last_refused));
+    wait_core_status();
+  endtask
+
+  task automatic result_after_core_reset();
+    int first_okay;
+    int last_refused;
+    $display("RESULT in the first clk_cfg cycles after a core reset");
+    apply_any_time(expect_config[3]);
+    first_okay = 1000;
+    last_refused = -1;
+    core_reset_reads(0, 0, first_okay, last_refused);
+    for (int start = last_refused + 1; start < first_okay; start++)
+      core_reset_reads(start, 1, first_okay, last_refused);
+    if (last_refused < 0 || last_refused + 1 != first_okay)
+      error($sformatf("no boundary between SLVERR and OKAY RESULT reads after a core reset (%0d, %0d)", last_refused,
+                      first_okay));
+    $display("  the first OKAY RESULT read starts %0d clk_cfg cycles after rst_core_n rises", first_okay);
   endtask
 
   // resets at random phases of an occasion
@@ -1325,9 +1526,50 @@
     read_occasions(occasions);
     entry = pick_entry();
     run_occasion(entry, (occasions + 1) % 16, 1);
+    await_result($sformatf("first occasion after %s", what));
     if (errors > 0) $display("  after %s", what);
   endtask
 
+  // RESULT once the occasions that a reset event may start have had time to run. The abandoned load, the
+  // victim and the follower take numbers in that order, and the last of them may still run.
+  localparam int RUN_ABANDONED = 0;
+  localparam int RUN_VICTIM = 1;
+  localparam int RUN_FOLLOWER = 2;
+
+  task automatic check_result_after(input int which, input int phase, input int occasions, input int victim,
+                                    input int follower, input logic [31:0] previous, input string what);
+    int runs [$];
+    int later;
+    int first;
+    logic [31:0] settled;
+    logic [31:0] running;
+    logic [31:0] data;
+    logic [1:0] response;
+    if (which == RESET_SMP && phase == 1) runs = '{RUN_ABANDONED, RUN_FOLLOWER};
+    else if (which == RESET_SMP && phase >= 2) runs = '{RUN_VICTIM, RUN_FOLLOWER};
+    else runs = '{RUN_FOLLOWER};
+    first = which == RESET_SMP ? occasions : 0;
+    settled = which == RESET_SMP ? previous : 0;
+    running = settled;
+    read_occasions(later);
+    read_register(ADDR_RESULT, data, response);
+    if (later < first || later > first + runs.size()) begin
+      error($sformatf("%s: OCCASIONS %0d, expected %0d to %0d", what, later, first, first + runs.size()));
+      return;
+    end
+    for (int n = 0; n < later - first; n++) begin
+      running = settled;
+      if (runs[n] == RUN_VICTIM) settled = result_of(victim, (first + n + 1) % 16);
+      else if (runs[n] == RUN_FOLLOWER) settled = result_of(follower, (first + n + 1) % 16);
+    end
+    $display("  RESULT %h with OCCASIONS %0d, %0d before the reset", data, later, occasions);
+    if (response !== OKAY || (data !== settled && data !== running))
+      error($sformatf("%s: RESULT %h (%b) with OCCASIONS %0d, expected %h%s", what, data, response, later, settled,
+                      running !== settled ? $sformatf(" or, still running, %h", running) : ""));
+    result_reset(data);
+    if (data !== settled) result_due.push_back(settled);
+  endtask
+
   // an AXI access, a sample and rpt_ready in the first cycle after the synchronizers release
   task automatic first_cycle_after(input int which, input int victim, input int follower, input string what);
     logic [31:0] data;
@@ -1342,6 +1584,9 @@
           axi_read(ADDR_ID, 1, data, response, lost);
           if (response !== OKAY || data !== value_of(0, 0))
             error($sformatf("%s: first read of ID gave %h (%b)", what, data, response));
+          axi_read(ADDR_RESULT, 1, data, response, lost);
+          if (!(response === SLVERR || (response === OKAY && data === 0)))
+            error($sformatf("%s: first read of RESULT gave %h (%b)", what, data, response));
           load_config(0, 0);
           set_ctrl(CTRL_ENGINE | CTRL_FRONT);
         end else begin
@@ -1378,7 +1623,11 @@
     int occasions;
     int hold;
     int seen_before;
+    int count;
     longint last;
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [1:0] response;
     case (phase)
       0: what = {reset_name(which), " in capture"};
       1: what = {reset_name(which), " in load"};
@@ -1387,6 +1636,8 @@
     endcase
     $display("reset event: %s", what);
     read_occasions(occasions);
+    previous = result_last;
+    expect_result(previous, {"RESULT before ", what});
     victim = pick_entry();
     follower = pick_entry();
     seen_before = reports_seen;
@@ -1422,6 +1673,17 @@
     join
     stream_abort = 0;
 
+    // No follower can have finished yet. A core or cfg reset has cleared RESULT, rst_smp_n keeps it unless the
+    // loaded occasion finishes, and an abandoned load has counted.
+    wait_core_status();
+    read_occasions(count);
+    read_register(ADDR_RESULT, data, response);
+    if (response !== OKAY || (which == RESET_SMP ? data !== previous && !(phase >= 2 &&
+        data === result_of(victim, (occasions + 1) % 16)) : data !== 0))
+      error($sformatf("%s: RESULT %h (%b) soon after the reset, before it %h", what, data, response, previous));
+    if (which == RESET_SMP && phase == 1 && count == occasions)
+      error($sformatf("%s: the abandoned load is not counted in OCCASIONS (%0d)", what, count));
+
     // the loaded occasion and the follower may still report
     core_cycles(16000);
     $display("  %0d reports from the interrupted occasion and the follower", reports_seen - seen_before);
@@ -1430,6 +1692,7 @@
       expect_count_register(ADDR_FRAMING_ERRORS, 0, $sformatf("FRAMING_ERRORS after %s", what));
       expect_count_register(ADDR_OVERFLOWS, 0, $sformatf("OVERFLOWS after %s", what));
     end
+    check_result_after(which, phase, occasions, victim, follower, previous, what);
     settle_and_check(what);
   endtask
 
@@ -1449,7 +1712,7 @@
     realtime released;
     $display("reset event: rst_core_n during reference loads");
     set_ctrl(CTRL_FRONT);
-    wait_engine_idle();
+    idle_then_result("before the reference loads");
     start_bin = int'(value_of(1, 0));
     for (int attempt = 0; attempt < tries; attempt++) begin
       first = start_bin + 16 * (attempt % 4);
@@ -1472,6 +1735,8 @@
       $display("  bins %0d to %0d answered %s, rst_core_n low from %0.3f to %0.3f ns", first, first + 15, pattern,
                asserted, released);
       wait_core_status();
+      result_reset(0);
+      expect_result(0, "RESULT after a core reset in reference loads");
       for (int n = 0; n < 16; n++) begin
         bin = first + n;
         old = config_value(0, ADDR_REF + 16'(4 * bin));
@@ -1511,6 +1776,8 @@
     expect_quiet(80.0);
     wait_core_status();
     expect_count_register(ADDR_OCCASIONS, 0, "OCCASIONS after a one-cycle core reset");
+    result_reset(0);
+    expect_result(0, "RESULT after a one-cycle core reset");
     settle_and_check("a one-cycle rst_core_n");
   endtask
 
@@ -1576,6 +1843,7 @@
     end
     $display("  %0d of %0d STATUS reads inside the smp reset level", checked, pulses);
     if (checked == 0) error("no STATUS read fell inside the smp reset level");
+    expect_result(result_last, "RESULT after rst_smp_n pulses");
     settle_and_check("short rst_smp_n pulses");
   endtask
 
@@ -1585,6 +1853,7 @@
     watchdog_ns = 6.0e6;
     bring_up(0);
     run_occasion(pick_entry(), 1, 1);
+    await_result("first occasion");
     for (int which = 0; which < 3; which++) begin
       for (int n = 0; n < 4; n++) phases[n] = n;
       for (int n = 3; n > 0; n--) begin
@@ -1603,6 +1872,7 @@
     int occasions;
     watchdog_ns = 8.0e6;
     bring_up(0);
+    result_watch = 1;
 
     // with PREFIX_LEN 0 every smp_sop is a first symbol sample, and each after the first restarts the capture
     send_pattern(int'(value_of(1, 0)), 1);
@@ -1636,7 +1906,7 @@
 
     // symbols released by the disabled engine
     set_ctrl(CTRL_FRONT);
-    wait_engine_idle();
+    idle_then_result("three occasions behind back-pressure");
     send_pattern(int'(value_of(1, 5)) * int'(value_of(1, 6)), int'(value_of(1, 6)));
     wait_us(2.0);
     expect_count_register(ADDR_DISCARDED, int'(value_of(1, 7)), "DISCARDED");
@@ -1748,7 +2018,8 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     random_state = random_state ^ (longint'(seed) * 64'hD6E8_FEB8_6659_FD93);
     void'(random_word());
-    path = {"tests/cases/", test_name, ".hex"};
+    // the patched copy's cases, read from the project root
+    path = {"build/eco1/src/tests/cases/", test_name, ".hex"};
     void'($value$plusargs("case=%s", path));
     $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
     load_case(path);
@@ -1760,6 +2031,7 @@
     test_go = 1;
     wait (test_done);
     wait_all_done(500.0);
+    await_result("last occasion");
     ready_mode = READY_HIGH;
     expect_quiet(20.0);
     while (expected.size() > 0 && expected[0].prefix) void'(expected.pop_front());
