--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -21,6 +21,9 @@
   localparam logic [5:0] REG_STATUS = 6'h13;
   localparam logic [5:0] REG_COUNT = 6'h14;
 
+  localparam logic [15:0] CONTROL_ENABLE = 16'h0001;
+  localparam logic [15:0] CONTROL_TONE = 16'h0005;
+
   // ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -579,6 +582,7 @@
   int tiles_sent = 0;
   int tiles_sent_total = 0;
   int format_tile_limit = SATURATE;
+  int format_pause_beat = SATURATE;
   int tiles_checked = 0;
   int format_ready_percent = 100;
   bit format_hold = 1'b0;
@@ -839,7 +843,8 @@
     end
 
     random_format = step(random_format);
-    fmt_ready <= below_percent(random_format, format_ready_percent) && tiles_sent_total < format_tile_limit;
+    fmt_ready <= below_percent(random_format, format_ready_percent) && tiles_sent_total < format_tile_limit &&
+                 beat < format_pause_beat;
   end
 
   // ring
@@ -889,7 +894,7 @@
     if (address == REG_RADIUS)
       return 16'h01FF;
     if (address == REG_CONTROL)
-      return 16'h0003;
+      return 16'h0007;
     if (address == REG_COMMIT)
       return 16'h0001;
     if (address == REG_STATUS)
@@ -1442,10 +1447,15 @@
 
   task automatic run_cases(input string names [$], input int outstanding, input bit serial,
                            input bit swap_first, input int gap, input int ready);
-    bit ok;
     string name;
     if ($value$plusargs("case=%s", name))
       names = '{name};
+    stream_cases(names, outstanding, serial, swap_first, gap, ready);
+  endtask
+
+  task automatic stream_cases(input string names [$], input int outstanding, input bit serial,
+                              input bit swap_first, input int gap, input int ready);
+    bit ok;
     foreach (names[i]) begin
       if (i > 0)
         quiet_core_reset();
@@ -2118,6 +2128,240 @@
     check_count("commits and resets");
   endtask
 
+  // tone runs, after a reset of both domains when they follow another run
+  bit follow_on = 1'b0;
+
+  task automatic fresh_reset();
+    @(posedge ring_clk);
+    #(phase_ns(ring_period_ns));
+    ring_rst_n = 1'b0;
+    @(posedge clk);
+    #(phase_ns(period_ns));
+    rst_n = 1'b0;
+    wait_ring(6);
+    fork
+      begin
+        @(posedge clk);
+        #(phase_ns(period_ns));
+        rst_n = 1'b1;
+      end
+      begin
+        @(posedge ring_clk);
+        #(phase_ns(ring_period_ns));
+        ring_rst_n = 1'b1;
+      end
+    join
+    wait_core_up();
+    while (!ring_rst_n || ring_high < 8)
+      @(posedge ring_clk);
+    format_tile_limit = SATURATE;
+    format_pause_beat = SATURATE;
+  endtask
+
+  task automatic tone_start();
+    if (follow_on)
+      fresh_reset();
+    else
+      power_up();
+  endtask
+
+  task automatic run_tone_workload();
+    bit ok;
+    int intervals;
+    tone_start();
+    load_case(0, "tone_workload", ok);
+    if (!ok)
+      return;
+    fill_gap_percent = 0;
+    format_ready_percent = 100;
+    done_cycles.delete();
+    stream_case(0, 2, 1'b0, 1'b0);
+    intervals = done_cycles.size() - 1;
+    if (intervals >= 1)
+      $display("INFO tone 1: %0d cycles between tile_done pulses",
+               (done_cycles[intervals] - done_cycles[0] + intervals / 2) / intervals);
+  endtask
+
+  task automatic run_tone_levels();
+    string names [$];
+    tone_start();
+    names = '{"tone_gray_clamp", "tone_edges"};
+    stream_cases(names, 1, 1'b1, 1'b0, 20, 70);
+  endtask
+
+  task automatic run_tone_config();
+    string names [$];
+    tone_start();
+    names = '{"tone_config"};
+    stream_cases(names, 2, 1'b0, 1'b0, 15, 80);
+  endtask
+
+  task automatic run_tone_write();
+    bit ok;
+    logic [15:0] value;
+    tone_start();
+    load_case(0, "tone_switch", ok);
+    if (!ok)
+      return;
+    fill_gap_percent = 0;
+    format_ready_percent = 100;
+    start_outstanding = 2;
+    write_defaults();
+
+    // tone and the unnamed bits written during tile 0 with no commit, so tiles 0 and 1 stay at tone 0
+    fill_queue.push_back(set_id(0, 0));
+    fill_queue.push_back(set_id(0, 1));
+    start_budget = start_pulses + 2;
+    `WAIT_UNTIL(begins >= 1, TILE_TIMEOUT, "tile 0 did not begin")
+    wait_clk(pick(20, 1500));
+    ring_write_accepted(REG_CONTROL, 16'hFFFD);
+    ring_read(REG_CONTROL, value);
+    checks++;
+    if (dones != 0)
+      fail("bench: tile 0 completed before the control write came back");
+    `WAIT_UNTIL(tiles_sent >= 2, 2 * TILE_TIMEOUT, "tiles 0 and 1 were not sent")
+
+    // the commit gives tile 2 tone 1
+    commit_and_wait();
+    fill_queue.push_back(set_id(0, 2));
+    start_budget++;
+    `WAIT_UNTIL(tiles_sent >= 3, TILE_TIMEOUT, "tile 2 was not sent after the commit of tone 1")
+    check_status(3'b000, "tone written without a commit");
+    check_count("tone written without a commit");
+  endtask
+
+  // back-to-back tiles with a tone commit between them, while the formatter holds the first
+  task automatic run_tone_commit();
+    bit ok;
+    int first;
+    int second;
+    int begins_base;
+    int dones_base;
+    int sent_base;
+    logic [15:0] control;
+    tone_start();
+    load_case(0, "tone_switch", ok);
+    if (!ok)
+      return;
+    fill_gap_percent = 0;
+    format_ready_percent = 100;
+    start_outstanding = 2;
+    write_defaults();
+
+    // tile 1 at tone 0 then tile 2 at tone 1, and tile 2 at tone 1 then tile 0 at tone 0
+    for (int pass = 0; pass < 2; pass++) begin
+      first = (pass == 0) ? 1 : 2;
+      second = (pass == 0) ? 2 : 0;
+      control = (pass == 0) ? CONTROL_TONE : CONTROL_ENABLE;
+      begins_base = begins;
+      dones_base = dones;
+      sent_base = tiles_sent;
+      format_pause_beat = pick(8, 300);
+      fill_queue.push_back(set_id(0, first));
+      fill_queue.push_back(set_id(0, second));
+      start_budget = start_pulses + 2;
+      `WAIT_UNTIL(begins >= begins_base + 1, TILE_TIMEOUT, $sformatf("tile %0d did not begin", first))
+      ring_write_accepted(REG_CONTROL, control);
+      commit_issue();
+      checks++;
+      if (dones != dones_base)
+        fail($sformatf("bench: tile %0d completed before the commit was sent", first));
+      `WAIT_UNTIL(dones >= dones_base + 2, 2 * TILE_TIMEOUT,
+                  $sformatf("tile %0d did not complete while the formatter held tile %0d", second, first))
+      checks++;
+      if (tiles_sent != sent_base || beat != format_pause_beat)
+        fail($sformatf("bench: tile %0d completed with %0d tiles sent and beat %0d, expected the formatter held at beat %0d",
+                       second, tiles_sent - sent_base, beat, format_pause_beat));
+      $display("INFO tone commit between tiles %0d and %0d, formatter held at beat %0d", first, second, beat);
+      format_pause_beat = SATURATE;
+      `WAIT_UNTIL(tiles_sent >= sent_base + 2, 2 * TILE_TIMEOUT,
+                  $sformatf("tiles %0d and %0d were not sent", first, second))
+      wait_busy_clear();
+    end
+    check_status(3'b000, "tone commits between tiles");
+    check_count("tone commits between tiles");
+  endtask
+
+  task automatic run_tone_reset();
+    bit ok;
+    int base;
+    logic [15:0] value;
+    tone_start();
+    load_case(0, "tone_switch", ok);
+    if (!ok)
+      return;
+    fill_gap_percent = 10;
+    format_ready_percent = 80;
+    start_outstanding = 2;
+    write_defaults();
+    ring_write_accepted(REG_CONTROL, CONTROL_TONE);
+    commit_and_wait();
+    fill_queue.push_back(set_id(0, 2));
+    start_budget = start_pulses + 1;
+    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "tile at tone 1 was not sent")
+
+    // a core reset during a tile at tone 1, then a tile at tone 0
+    base = begins;
+    fill_queue.push_back(set_id(0, 2));
+    start_budget++;
+    `WAIT_UNTIL(begins >= base + 1, TILE_TIMEOUT, "second tile at tone 1 did not begin")
+    wait_clk(pick(100, 3000));
+    core_reset_pulse(pick(10, 30));
+    wait_core_up();
+    fill_queue.push_back(set_id(0, 1));
+    start_budget = start_pulses + 1;
+    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "tile after the core reset was not sent")
+
+    // the shadow bit is kept and a commit applies it again
+    ring_read(REG_CONTROL, value);
+    commit_and_wait();
+    fill_queue.push_back(set_id(0, 2));
+    start_budget++;
+    `WAIT_UNTIL(tiles_sent >= 2, TILE_TIMEOUT, "tile after the second commit of tone 1 was not sent")
+
+    // a ring reset keeps the shadow bit and leaves the active tone as it was
+    ring_reset_pulse(pick(8, 20));
+    wait_ring(8);
+    ring_read(REG_CONTROL, value);
+    fill_queue.push_back(set_id(0, 2));
+    start_budget++;
+    `WAIT_UNTIL(tiles_sent >= 3, TILE_TIMEOUT, "tile after the ring reset was not sent")
+    commit_and_wait();
+    fill_queue.push_back(set_id(0, 2));
+    start_budget++;
+    `WAIT_UNTIL(tiles_sent >= 4, TILE_TIMEOUT, "tile after the commit that followed the ring reset was not sent")
+
+    // back to tone 0
+    ring_write_accepted(REG_CONTROL, CONTROL_ENABLE);
+    commit_and_wait();
+    fill_queue.push_back(set_id(0, 0));
+    start_budget++;
+    `WAIT_UNTIL(tiles_sent >= 5, TILE_TIMEOUT, "tile after the commit of tone 0 was not sent")
+    check_status(3'b000, "tone and resets");
+    check_count("tone and resets");
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "stalls": run_stalls();
+      "flags": run_flags();
+      "config": run_config();
+      "ring": run_ring();
+      "starts": run_starts();
+      "core_reset": run_core_reset();
+      "ring_reset": run_ring_reset();
+      "reset_commit": run_reset_commit();
+      "tone_workload": run_tone_workload();
+      "tone_levels": run_tone_levels();
+      "tone_config": run_tone_config();
+      "tone_write": run_tone_write();
+      "tone_commit": run_tone_commit();
+      "tone_reset": run_tone_reset();
+      default: fail($sformatf("unknown run %s", name));
+    endcase
+  endtask
+
   // watchdog
   initial begin
     #(2000000.0);
@@ -2127,6 +2371,7 @@
 
   initial begin
     longint unsigned seed_value;
+    string next_name;
     void'($value$plusargs("test=%s", test_name));
     if (!$value$plusargs("seed=%d", seed_value))
       seed_value = 1;
@@ -2158,18 +2403,14 @@
       pass_latency_seen[i] = 0;
     $display("INFO run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
 
-    case (test_name)
-      "workload": run_workload();
-      "stalls": run_stalls();
-      "flags": run_flags();
-      "config": run_config();
-      "ring": run_ring();
-      "starts": run_starts();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "reset_commit": run_reset_commit();
-      default: fail($sformatf("unknown run %s", test_name));
-    endcase
+    run_test(test_name);
+    if ($value$plusargs("then=%s", next_name)) begin
+      wait_clk(20);
+      $display("INFO run %s follows run %s", next_name, test_name);
+      test_name = next_name;
+      follow_on = 1'b1;
+      run_test(test_name);
+    end
 
     wait_clk(20);
     $display("INFO %0d tiles checked word by word, %0d ring packets, %0d fill words, %0d skid words",
