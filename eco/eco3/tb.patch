diff -ru -x __pycache__ -x '*.hex' a/design.json b/design.json
--- a/design.json	2026-12-23 09:11:50.377424454 +0000
+++ b/design.json	2026-12-23 09:11:50.400507620 +0000
@@ -72,7 +72,7 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 17,
+    "seconds": 18,
     "plusargs": [
       "+test=workload",
       "+test=users8",
diff -ru -x __pycache__ -x '*.hex' a/tb/cayenne_tb.sv b/tb/cayenne_tb.sv
--- a/tb/cayenne_tb.sv	2026-12-23 09:11:50.383794878 +0000
+++ b/tb/cayenne_tb.sv	2026-12-23 09:12:21.199246000 +0000
@@ -824,15 +824,18 @@
 
   // RESULT
   // result_last is the value RESULT holds, result_due the values of occasions still to finish, in order. A read
-  // may return result_last or the first due value, and never a later or an older one.
+  // may return result_last or the first due value, and never a later or an older one. The case files leave bit 5
+  // clear, because the model has no queue timing, and a test sets it for an occasion that it holds on a full
+  // report queue.
   logic [31:0] result_last = 0;
   logic [31:0] result_due [$];
   bit result_watch = 0;
 
-  function automatic logic [31:0] result_of(input int entry, input int occasion);
+  function automatic logic [31:0] result_of(input int entry, input int occasion, input bit waited = 0);
     logic [31:0] word;
     word = 32'(value_of(2, entry));
     if (occasion >= 0) word[11:8] = 4'(occasion);
+    if (waited) word[5] = 1'b1;
     return word;
   endfunction
 
@@ -860,11 +863,15 @@
 
   // Reads RESULT while result_watch is set. It waits for a clk_cfg edge and a little more between reads, so that
   // an access of the test, which takes the agent at the edge, always goes first.
+  bit result_watch_idle = 1;
+
   initial begin
     logic [31:0] data;
     logic [1:0] response;
     forever begin
+      result_watch_idle = 1;
       wait (result_watch);
+      result_watch_idle = 0;
       @(posedge clk_cfg);
       #DRIVE;
       read_register(ADDR_RESULT, data, response);
@@ -872,6 +879,12 @@
     end
   end
 
+  // a watch read must not meet a reset
+  task automatic stop_result_watch();
+    result_watch = 0;
+    wait (result_watch_idle);
+  endtask
+
   task automatic await_result(input string what, input real limit_us = 60.0);
     logic [31:0] data;
     logic [1:0] response;
@@ -921,10 +934,10 @@
   endtask
 
   // send one case occasion and push its reports
-  task automatic run_occasion(input int entry, input int occasion, input bit blocking);
+  task automatic run_occasion(input int entry, input int occasion, input bit blocking, input bit waited = 0);
     longint last;
     push_expected(entry, occasion, 0);
-    result_due.push_back(result_of(entry, occasion));
+    result_due.push_back(result_of(entry, occasion, waited));
     send_stream(expect_stream[entry], 0, last);
     last_sample_cycle[entry] = last;
     if (blocking) wait_done(entry, 400.0);
@@ -1047,6 +1060,7 @@
       end
     end
     foreach (address[n]) read_check(address[n], value[n], 32'hFFFF_FFFF, OKAY, "reset value");
+    read_check(ADDR_ID, 32'hCA5E_0130 + 32'(value_of(0, 1)), 32'hFFFF_FFFF, OKAY, "ID of release 1.3");
   endtask
 
   task automatic read_occasions(output int count);
@@ -1111,7 +1125,7 @@
   // report back-pressure: the queue fills, an occasion waits, a symbol waits in the buffer
   task automatic test_backpressure();
     realtime first_published;
-    watchdog_ns = 2.5e6;
+    watchdog_ns = 5.0e6;
     bring_up(0);
     gap_percent = 5;
     result_watch = 1;
@@ -1119,7 +1133,7 @@
     run_occasion(0, -1, 0);
     first_published = $realtime;
     wait_us(10.0);
-    run_occasion(1, -1, 0);
+    run_occasion(1, -1, 0, 1);
     while ($realtime < first_published + 240000.0) @(posedge clk_core);
     run_occasion(2, -1, 0);
     wait_us(100.0);
@@ -1142,6 +1156,340 @@
     ready_mode = READY_HIGH;
     expect_count_register(ADDR_OCCASIONS, 4, "OCCASIONS");
     expect_count_register(ADDR_OVERFLOWS, 0, "OVERFLOWS");
+    queue_waits();
+  endtask
+
+  // RESULT bit 5
+  // The queue holds eight reports, so with rpt_ready low an occasion waits at the report that would be the
+  // ninth in it. The backpressure case holds each stream under MAX_USERS 8, 5, 4 and 1.
+  function automatic int queue_entry(input int users, input int stream);
+    return (users == 8 ? 0 : users == 5 ? 4 : users == 4 ? 8 : 12) + stream;
+  endfunction
+
+  task automatic queue_occasion(input int users, input int stream, input int occasion, input bit waited,
+                                input bit blocking = 0);
+    int entry;
+    entry = queue_entry(users, stream);
+    apply_any_time(expect_config[entry]);
+    run_occasion(entry, occasion % 16, blocking, waited);
+  endtask
+
+  // An occasion that is not held has ended well before this wait, so RESULT still showing the one before it
+  // shows the wait.
+  task automatic hold_on_full(input int users, input int occasions, input int seen, input string what);
+    core_cycles(3500 + 4200 * users);
+    if (result_due.size() != 1) error($sformatf("%s: %0d occasions still due", what, result_due.size()));
+    expect_result(result_last, {"RESULT while ", what, " waits"});
+    expect_count_register(ADDR_OCCASIONS, occasions, {"OCCASIONS while ", what, " waits"});
+    if (reports_seen != seen) error($sformatf("%s: %0d reports passed while rpt_ready was low", what,
+                                              reports_seen - seen));
+  endtask
+
+  task automatic drain_queue(input string what);
+    ready_mode = READY_RANDOM;
+    core_cycles(2000);
+    ready_mode = READY_HIGH;
+    wait_all_done(600.0);
+    await_result(what);
+  endtask
+
+  // MAX_USERS written while an occasion waits on the full queue: the occasion keeps the value it sampled
+  task automatic max_users_in_wait(input int users, input int seen, input string what);
+    logic [31:0] data;
+    logic [1:0] written;
+    logic [1:0] response;
+    bit lost;
+    axi_write(ADDR_MAX_USERS, 32'(users), 4'hF, 0, written, lost);
+    if (written !== OKAY || lost)
+      error($sformatf("MAX_USERS %0d written while %s waits: answered %b", users, what, written));
+    read_register(ADDR_MAX_USERS, data, response);
+    if (response !== OKAY || data !== 32'(users))
+      error($sformatf("MAX_USERS read back while %s waits: %h (%b), expected %0d", what, data, response, users));
+    if (result_due.size() != 1 || reports_seen != seen)
+      error($sformatf("%s no longer waits after the MAX_USERS write", what));
+    $display("  MAX_USERS %0d written while %s waits: answered %b, read back %0d (%b)", users, what, written, data,
+             response);
+  endtask
+
+  task automatic release_one_report();
+    int seen;
+    seen = reports_seen;
+    ready_mode = READY_HIGH;
+    wait (reports_seen > seen);
+    ready_mode = READY_LOW;
+  endtask
+
+  task automatic drop_expected();
+    foreach (expected[n]) pending[expected[n].entry] = 0;
+    expected.delete();
+  endtask
+
+  // Each clock is back at the same phase after this time, so an occasion started there at a clk_smp edge, from
+  // a stream without gaps, makes its reports in the same clk_core cycles as the first one so started.
+  realtime phase_origin = -1.0;
+
+  function automatic realtime phase_period_ns();
+    longint cfg_ps;
+    longint smp_ps;
+    longint a;
+    longint b;
+    longint rest;
+    cfg_ps = 2 * longint'($rtoi(period_ns * 1000.0 + 0.5));
+    smp_ps = longint'($rtoi(2 * SMP_HALF * 1000.0 + 0.5));
+    a = cfg_ps;
+    b = smp_ps;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return (cfg_ps / a * smp_ps) / 1000.0;
+  endfunction
+
+  task automatic aligned_occasion(input int entry, input int occasion, output longint start);
+    realtime period;
+    realtime target;
+    longint last;
+    period = phase_period_ns();
+    @(posedge clk_smp);
+    if (phase_origin < 0) phase_origin = $realtime;
+    target = phase_origin + period * $ceil(($realtime - phase_origin) / period - 0.000001);
+    while ($realtime < target - 0.001) @(posedge clk_smp);
+    start = core_cycle;
+    push_expected(entry, occasion, 0);
+    send_stream(expect_stream[entry], 1, last);
+  endtask
+
+  // One report leaves the full queue in a chosen clk_core cycle of an aligned one-user occasion, and RESULT
+  // tells whether its report waited.
+  task automatic single_report_try(input int entry, input int occasion, input longint pop_at, output bit waited,
+                                   output longint popped);
+    logic [31:0] data;
+    logic [1:0] response;
+    longint start;
+    int seen;
+    aligned_occasion(entry, occasion % 16, start);
+    seen = reports_seen;
+    while (core_cycle < start + pop_at - 1) @(posedge clk_core);
+    ready_mode = READY_HIGH;
+    wait (reports_seen > seen);
+    popped = core_cycle - start;
+    ready_mode = READY_LOW;
+    core_cycles(100);
+    read_register(ADDR_RESULT, data, response);
+    waited = data[5];
+    if (response !== OKAY || data !== result_of(entry, occasion % 16, waited))
+      error($sformatf("RESULT %h (%b) after one report left in cycle %0d, expected %h with or without bit 5", data,
+                      response, popped, result_of(entry, occasion % 16)));
+    result_reset(data);
+  endtask
+
+  // reads RESULT from the first clk_cfg edge on until it answers OKAY, which must be with 0
+  task automatic first_result_read(input bit refused_first, input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit lost;
+    int refused;
+    refused = 0;
+    axi_quick = 1;
+    do begin
+      to_cfg_edge();
+      axi_read(ADDR_RESULT, 1, data, response, lost);
+      if (response === SLVERR) refused++;
+    end while (response === SLVERR && refused < 40);
+    axi_quick = 0;
+    if (response !== OKAY || data !== 0 || lost)
+      error($sformatf("%s: first OKAY RESULT read gave %h (%b), expected 0", what, data, response));
+    if (refused_first && refused == 0) error($sformatf("%s: no RESULT read refused while the reset level is seen",
+                                                       what));
+    $display("  %s: %0d RESULT reads refused, then %h", what, refused, data);
+  endtask
+
+  task automatic queue_waits();
+    int occasion;
+    int seen;
+    int count;
+    int single;
+    longint last;
+    longint start;
+    longint report_cycle;
+    longint pop_at;
+    longint popped;
+    longint first_wait;
+    longint last_free;
+    bit waited;
+    $display("report queue waits");
+    await_result("before the queue waits");
+    occasion = 4;
+
+    // five reports left in the queue, then the fourth report of eight waits
+    ready_mode = READY_LOW;
+    seen = reports_seen;
+    occasion++;
+    queue_occasion(5, 0, occasion, 0);
+    await_result("five reports queued", 300.0);
+    occasion++;
+    queue_occasion(8, 1, occasion, 1);
+    hold_on_full(8, occasion, seen, "the fourth report of eight");
+    max_users_in_wait(5, seen, "the fourth report of eight");
+    drain_queue("the fourth report of eight waited");
+    $display("  RESULT %h of the occasion that waited: %0d reports, bit 4 %b, bit 5 %b", result_last,
+             result_last[3:0], result_last[4], result_last[5]);
+
+    // Again five left, and the last report of four waits. The first of them runs on the MAX_USERS written
+    // during the wait.
+    ready_mode = READY_LOW;
+    seen = reports_seen;
+    occasion++;
+    run_occasion(queue_entry(5, 2), occasion % 16, 0, 0);
+    await_result("bit 5 clear after an occasion that waited", 300.0);
+    $display("  RESULT %h of the next occasion: %0d reports", result_last, result_last[3:0]);
+    occasion++;
+    queue_occasion(4, 3, occasion, 1);
+    hold_on_full(4, occasion, seen, "the last report of four");
+    drain_queue("the last report of four waited");
+
+    // Eight reports fill the queue without a wait. The next occasion starts on the full queue, but one report
+    // leaves before its own is made, so it does not wait and fills the queue again.
+    ready_mode = READY_LOW;
+    seen = reports_seen;
+    occasion++;
+    queue_occasion(8, 0, occasion, 0);
+    await_result("eight reports queued", 300.0);
+    occasion++;
+    queue_occasion(1, 3, occasion, 0);
+    count = 0;
+    while (count < occasion) read_occasions(count);
+    core_cycles(500);
+    release_one_report();
+    await_result("an occasion started on the full queue", 100.0);
+
+    // the only report of the next occasion waits, and ENGINE_EN is cleared while it waits
+    seen = reports_seen;
+    occasion++;
+    queue_occasion(1, 1, occasion, 1);
+    hold_on_full(1, occasion, seen, "the only report");
+    set_ctrl(CTRL_FRONT);
+    ready_mode = READY_HIGH;
+    wait_all_done(600.0);
+    idle_then_result("the only report waited with ENGINE_EN cleared");
+
+    // a load abandoned by a smp reset counts, but leaves RESULT and its bit 5 as they were
+    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
+    send_stream(expect_stream[queue_entry(1, 2)], 0, last);
+    core_cycles(100);
+    #DRIVE;
+    rst_smp_n = 0;
+    repeat (4) @(posedge clk_smp);
+    #DRIVE;
+    rst_smp_n = 1;
+    wait_core_status();
+    occasion++;
+    expect_count_register(ADDR_OCCASIONS, occasion, "OCCASIONS after a load abandoned with bit 5 set");
+    expect_result(result_last, "RESULT after a load abandoned with bit 5 set");
+    if (!result_last[5]) error("bit 5 not set before the abandoned load");
+
+    // cfg reset while RESULT holds bit 5
+    stop_result_watch();
+    expect_result(result_last, "RESULT with bit 5 before a cfg reset");
+    @(posedge clk_cfg);
+    #DRIVE;
+    rst_cfg_n = 0;
+    repeat (6) @(posedge clk_cfg);
+    #DRIVE;
+    rst_cfg_n = 1;
+    result_reset(0);
+    @(posedge clk_cfg);
+    first_result_read(0, "after a cfg reset");
+    wait_core_status();
+    expect_result(0, "RESULT after a cfg reset");
+    load_config(0, 0);
+    set_ctrl(CTRL_ENGINE | CTRL_FRONT);
+    core_cycles(20);
+    result_watch = 1;
+    occasion = 0;
+
+    // the first aligned occasion, drained, gives the cycle in which its report leaves
+    gap_percent = 0;
+    single = queue_entry(1, 2);
+    apply_any_time(expect_config[single]);
+    occasion++;
+    result_due.push_back(result_of(single, occasion));
+    seen = reports_seen;
+    aligned_occasion(single, occasion, start);
+    wait (reports_seen > seen);
+    report_cycle = core_cycle - start;
+    await_result("first occasion after a cfg reset");
+
+    // One report leaves the full queue and lets the waiting occasion end with bit 5. The next occasion then
+    // waits, and a core reset comes while RESULT holds bit 5 and the occasion waits.
+    ready_mode = READY_LOW;
+    seen = reports_seen;
+    occasion++;
+    queue_occasion(8, 3, occasion, 0);
+    await_result("eight reports queued before a core reset", 300.0);
+    occasion++;
+    queue_occasion(1, 0, occasion, 1);
+    hold_on_full(1, occasion, seen, "the only report before a core reset");
+    release_one_report();
+    await_result("one report left the queue");
+
+    // The queue is full again. Aligned occasions let one report leave a cycle earlier or later until the last
+    // cycle that avoids the wait and the first that makes it are both found. The queue has room in the cycle
+    // after a report leaves, so a report leaving two cycles before the drained occasion's handshake lets the
+    // report in on time, and one leaving a cycle later holds it for exactly one cycle.
+    stop_result_watch();
+    apply_any_time(expect_config[single]);
+    first_wait = -1;
+    last_free = -1;
+    pop_at = report_cycle - 1;
+    for (int attempt = 0; attempt < 8 && !(first_wait >= 0 && first_wait == last_free + 1); attempt++) begin
+      occasion++;
+      single_report_try(single, occasion, pop_at, waited, popped);
+      if (waited) begin
+        if (first_wait < 0 || popped < first_wait) first_wait = popped;
+        pop_at = pop_at - 1;
+      end else begin
+        if (popped > last_free) last_free = popped;
+        pop_at = pop_at + 1;
+      end
+    end
+    $display("  drained handshake in cycle %0d, bit 5 clear with a report leaving in cycle %0d and set in cycle %0d",
+             report_cycle, last_free, first_wait);
+    if (first_wait != report_cycle - 1 || last_free != report_cycle - 2)
+      error($sformatf("one-cycle wait: bit 5 set first in cycle %0d and clear last in %0d, expected %0d and %0d",
+                      first_wait, last_free, report_cycle - 1, report_cycle - 2));
+    gap_percent = 5;
+    result_watch = 1;
+    seen = reports_seen;
+    occasion++;
+    queue_occasion(1, 1, occasion, 0);
+    hold_on_full(1, occasion, seen, "an occasion before a core reset");
+    stop_result_watch();
+    expect_result(result_last, "RESULT with bit 5 before a core reset");
+    @(posedge clk_core);
+    #(random_range(100, 7000) / 1000.0);
+    rst_core_n = 0;
+    repeat (4) @(posedge clk_cfg);
+    read_check(ADDR_RESULT, 0, 32'hFFFF_FFFF, SLVERR, "RESULT in a core reset after bit 5");
+    read_check(ADDR_STATUS, 0, 32'hFFFF_FFFF, SLVERR, "STATUS in a core reset after bit 5");
+    @(posedge clk_cfg);
+    #DRIVE;
+    rst_core_n = 1;
+    result_reset(0);
+    first_result_read(1, "after a core reset");
+    drop_expected();
+    if (reports_seen != seen) error($sformatf("%0d reports passed in the core reset", reports_seen - seen));
+    wait_core_status();
+    expect_count_register(ADDR_OCCASIONS, 0, "OCCASIONS after a core reset");
+    ready_mode = READY_HIGH;
+    expect_quiet(20.0);
+    result_watch = 1;
+    occasion = 0;
+    occasion++;
+    queue_occasion(1, 2, occasion, 0, 1);
+    await_result("first occasion after a core reset");
+    expect_count_register(ADDR_OCCASIONS, occasion, "OCCASIONS after the queue waits");
   endtask
 
   // framing errors, overflow and the front disabled inside a symbol
@@ -1884,7 +2232,7 @@
     ready_mode = READY_LOW;
     run_occasion(0, -1, 0);
     wait_us(10.0);
-    run_occasion(1, -1, 0);
+    run_occasion(1, -1, 0, 1);
     occasions = 1;
     while (occasions < 2) begin
       wait_us(5.0);
@@ -2019,7 +2367,7 @@
     random_state = random_state ^ (longint'(seed) * 64'hD6E8_FEB8_6659_FD93);
     void'(random_word());
     // the patched copy's cases, read from the project root
-    path = {"build/eco1/src/tests/cases/", test_name, ".hex"};
+    path = {"build/eco3/src/tests/cases/", test_name, ".hex"};
     void'($value$plusargs("case=%s", path));
     $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
     load_case(path);
