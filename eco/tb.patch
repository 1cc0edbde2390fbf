--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -9,6 +9,7 @@
   localparam int TILES_MAX = TILE_SLOT / 256;
   localparam int SHADOW_REGS = 18;
   localparam int WINDOW = 12;
+  localparam int COUNT_LATENESS = 5;
   localparam int SATURATE = 1000000;
   localparam int TILE_TIMEOUT = 60000;
   localparam int RING_TIMEOUT = 600;
@@ -21,6 +22,9 @@
   localparam logic [5:0] REG_STATUS = 6'h13;
   localparam logic [5:0] REG_COUNT = 6'h14;
 
+  localparam logic [15:0] CONTROL_ENABLE = 16'h0001;
+  localparam logic [15:0] CONTROL_TONE = 16'h0005;
+
   // ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -579,6 +583,7 @@
   int tiles_sent = 0;
   int tiles_sent_total = 0;
   int format_tile_limit = SATURATE;
+  int format_pause_beat = SATURATE;
   int tiles_checked = 0;
   int format_ready_percent = 100;
   bit format_hold = 1'b0;
@@ -587,7 +592,6 @@
   bit format_follows = 1'b0;
   int format_wait = 0;
   int format_gap = 0;
-  int count_at_reset = 0;
   bit expect_overrun = 1'b0;
 
   always @(posedge clk) begin : fill_agent
@@ -828,8 +832,6 @@
       format_gap = 0;
     end
 
-    if (core_n() >= 1 && core_n() <= 4)
-      count_at_reset = dones % 65536;
     if (core_cleared()) begin
       done_queue.delete();
       dones = 0;
@@ -839,7 +841,44 @@
     end
 
     random_format = step(random_format);
-    fmt_ready <= below_percent(random_format, format_ready_percent) && tiles_sent_total < format_tile_limit;
+    fmt_ready <= below_percent(random_format, format_ready_percent) && tiles_sent_total < format_tile_limit &&
+                 beat < format_pause_beat;
+  end
+
+  // tile count that a read must return, counting every tile_done pulse up to edge A + 1 of a
+  // reset. it returns to 0 at edge B + 2, which is the fourth or fifth edge after release, so
+  // one copy clears at each
+  int core_resets = 0;
+  int reset_edges = SATURATE;
+  bit count_clear_due = 1'b0;
+  int count_early = 0;
+  int count_late = 0;
+  int count_clears = 0;
+  int count_pulse_edge = SATURATE;
+
+  always @(posedge clk) begin : count_model
+    if (core_n() == 1) begin
+      core_resets++;
+      reset_edges = 1;
+      count_clear_due = 1'b1;
+    end else if (reset_edges < SATURATE) begin
+      reset_edges++;
+    end
+
+    // a pulse seen at the fourth edge means that edge was A + 1
+    if (core_up && tile_done === 1'b1 && (core_normal() || reset_edges <= 4)) begin
+      count_early = (count_early + 1) % 65536;
+      count_late = (count_late + 1) % 65536;
+      count_pulse_edge = reset_edges;
+    end
+
+    if (count_clear_due && core_m() == 4)
+      count_early = 0;
+    if (count_clear_due && core_m() == 5) begin
+      count_late = 0;
+      count_clear_due = 1'b0;
+      count_clears++;
+    end
   end
 
   // ring
@@ -863,19 +902,24 @@
   logic [31:0] ring_fall_data = '0;
   bit ring_reset_packet = 1'b0;
   logic [31:0] ring_reset_data = '0;
+  bit ring_release_packet = 1'b0;
+  logic [31:0] ring_release_data = '0;
   bit ring_mark_commit = 1'b0;
   real ring_commit_time = 0.0;
   bit ring_direct_low = 1'b0;
 
   // expected tile count and status
-  int count_history [0:63];
   int core_ring_low = 0;
   int core_ring_high = 0;
   bit core_reset_period = 1'b0;
-  int old_count_low = 0;
-  int old_count_high = 0;
+  int count_early_history [0:63];
+  int count_late_history [0:63];
+  int core_resets_seen = 0;
+  int count_clears_seen = 0;
+  int count_fall_edge = 0;
+  int count_clear_edge = SATURATE;
+  bit count_ring_overlap = 1'b0;
   bit count_zero_seen = 1'b0;
-  int ring_release_edge = -100;
 
   function automatic logic [31:0] ring_packet(input bit write, input int hop, input logic [5:0] address,
                                               input bit response, input bit refused, input logic [3:0] zero,
@@ -889,7 +933,7 @@
     if (address == REG_RADIUS)
       return 16'h01FF;
     if (address == REG_CONTROL)
-      return 16'h0003;
+      return 16'h0007;
     if (address == REG_COMMIT)
       return 16'h0001;
     if (address == REG_STATUS)
@@ -899,16 +943,36 @@
     return 16'h0000;
   endfunction
 
-  function automatic bit count_in_window(input int value, input int low, input int high);
-    return value >= (low % 65536) && value <= (high % 65536);
+  function automatic bit count_recent(input int value, input int first_edge, input int last_edge);
+    for (int edge_index = first_edge; edge_index <= last_edge; edge_index++)
+      if (value == count_early_history[edge_index & 63] || value == count_late_history[edge_index & 63])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic string count_choices(input int first_edge, input int last_edge, input bit with_zero);
+    int values [$];
+    string text;
+    if (with_zero)
+      values.push_back(0);
+    for (int edge_index = first_edge; edge_index <= last_edge; edge_index++) begin
+      if (!(count_early_history[edge_index & 63] inside {values}))
+        values.push_back(count_early_history[edge_index & 63]);
+      if (!(count_late_history[edge_index & 63] inside {values}))
+        values.push_back(count_late_history[edge_index & 63]);
+    end
+    text = $sformatf("%0d", values[0]);
+    for (int i = 1; i < values.size(); i++)
+      text = {text, (i == values.size() - 1) ? " or " : ", ", $sformatf("%0d", values[i])};
+    return text;
   endfunction
 
   function automatic void check_taken(input logic [31:0] packet, input logic [31:0] reply, input int sample_edge);
     logic [5:0] address;
     logic [15:0] value;
     bit after_commit;
-    int low;
-    int high;
+    int first;
+    bit cleared_copy;
     address = packet[27:22];
     value = reply[15:0];
     after_commit = (sample_edge == commit_edge + 1);
@@ -940,26 +1004,23 @@
         if (core_ring_high > WINDOW && core_up && value[3] !== 1'b0)
           fail($sformatf("status read long after the core reset ended returned %h with core_in_reset set", value));
       end else if (address == REG_COUNT) begin
-        low = count_history[(sample_edge - WINDOW) & 63];
-        high = count_history[(sample_edge + 2) & 63];
-        if (core_reset_period) begin
-          if (count_at_reset > old_count_high)
-            old_count_high = count_at_reset;
-          // the ring holds its copy over the reset, so only the count from before it is read
-          if (core_ring_low > WINDOW && !count_in_window(int'(value), old_count_low, old_count_high)) begin
-            fail($sformatf("tile_count read during a core reset returned %0d, expected the count before the reset (%0d to %0d)",
-                           value, old_count_low, old_count_high));
-          end else if (value == 0) begin
-            count_zero_seen = 1'b1;
-          end else if (count_zero_seen) begin
-            fail($sformatf("tile_count read during or after a core reset returned %0d after it had returned 0", value));
-          end else if (!count_in_window(int'(value), old_count_low, old_count_high)) begin
-            fail($sformatf("tile_count read during or after a core reset returned %0d, expected 0 or the count before the reset (%0d to %0d)",
-                           value, old_count_low, old_count_high));
-          end
-        end else if (!count_in_window(int'(value), low, high) &&
-                     !(value == 0 && ring_edge - ring_release_edge <= WINDOW)) begin
-          fail($sformatf("tile_count read returned %0d, expected %0d to %0d", value, low, high));
+        // once 0 has been read after a core reset, a count from before it may not come back
+        first = sample_edge - COUNT_LATENESS;
+        if (core_reset_period && count_zero_seen && first < count_clear_edge)
+          first = count_clear_edge;
+        cleared_copy = core_reset_period && count_ring_overlap && sample_edge < count_clear_edge;
+        if (!count_recent(int'(value), first, sample_edge) && !(value == 0 && cleared_copy)) begin
+          if (!core_reset_period)
+            fail($sformatf("tile_count read returned %0d, expected %s",
+                           value, count_choices(first, sample_edge, 1'b0)));
+          else if (sample_edge < count_clear_edge)
+            fail($sformatf("tile_count read sampled %0d ring cycles into a core reset returned %0d, expected %s",
+                           sample_edge - count_fall_edge, value, count_choices(first, sample_edge, cleared_copy)));
+          else
+            fail($sformatf("tile_count read sampled %0d ring cycles after a core reset cleared the count returned %0d, expected %s",
+                           sample_edge - count_clear_edge, value, count_choices(first, sample_edge, cleared_copy)));
+        end else if (core_reset_period && value == 0 && sample_edge >= count_clear_edge) begin
+          count_zero_seen = 1'b1;
         end
       end
       return;
@@ -1000,28 +1061,37 @@
 
     // core reset seen by the ring
     if (!rst_n) begin
-      if (core_ring_low == 0) begin
-        old_count_low = count_history[(ring_edge - WINDOW) & 63];
-        old_count_high = count_history[(ring_edge - 1) & 63];
-        count_zero_seen = 1'b0;
-      end
       core_ring_low++;
       core_ring_high = 0;
-      core_reset_period = core_up;
     end else begin
       core_ring_low = 0;
       if (core_ring_high < SATURATE)
         core_ring_high++;
-      if (core_ring_high > WINDOW)
-        core_reset_period = 1'b0;
     end
-    count_history[ring_edge & 63] = dones % 65536;
+
+    // reads from the start of a core reset until the count has been 0 for a while
+    count_early_history[ring_edge & 63] = count_early;
+    count_late_history[ring_edge & 63] = count_late;
+    if (core_resets != core_resets_seen) begin
+      core_resets_seen = core_resets;
+      core_reset_period = 1'b1;
+      count_fall_edge = ring_edge;
+      count_clear_edge = SATURATE;
+      count_ring_overlap = 1'b0;
+      count_zero_seen = 1'b0;
+    end
+    if (count_clears != count_clears_seen) begin
+      count_clears_seen = count_clears;
+      count_clear_edge = ring_edge;
+    end
+    if (!ring_rst_n && core_reset_period && count_clear_edge == SATURATE)
+      count_ring_overlap = 1'b1;
+    if (ring_edge - count_clear_edge > WINDOW)
+      core_reset_period = 1'b0;
     if (n == 5) begin
       idle_known = 1'b1;
       commit_edge = -10;
     end
-    if (m == 5)
-      ring_release_edge = ring_edge;
 
     // class of what the node samples now (0 must leave, 1 may leave, 2 must be dropped)
     slot = ring_edge & 7;
@@ -1103,6 +1173,11 @@
       ring_in_data <= ring_reset_data;
       ring_in_seq <= -1;
       ring_reset_packet = 1'b0;
+    end else if (ring_release_packet && m == 3) begin
+      ring_in_valid <= 1'b1;
+      ring_in_data <= ring_release_data;
+      ring_in_seq <= -1;
+      ring_release_packet = 1'b0;
     end else if (ring_send_data.size() > 0 && (n == 0 || n >= 2)) begin
       packet = ring_send_data.pop_front();
       ring_in_valid <= 1'b1;
@@ -1442,10 +1517,15 @@
 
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
@@ -1768,12 +1848,167 @@
     end
   endtask
 
+  // power-up with the core held in reset long after the ring, and tile_count read meanwhile
+  task automatic power_up_ring_first();
+    logic [15:0] value;
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    wait_ring(6);
+    @(posedge ring_clk);
+    #(phase_ns(ring_period_ns));
+    ring_rst_n = 1'b1;
+    for (int read = 0; read < 2; read++) begin
+      wait_ring(read == 0 ? 12 : 20);
+      ring_read(REG_COUNT, value);
+      checks++;
+      if (value !== 16'd0)
+        fail($sformatf("tile_count read during the core reset at power-up returned %h, expected 0", value));
+    end
+    @(posedge clk);
+    #(phase_ns(period_ns));
+    rst_n = 1'b1;
+    wait (core_up && ring_up);
+    wait_ring(2);
+  endtask
+
+  // core resets from 4 cycles before to 31 cycles after a tile_done pulse, with tile_count
+  // read during and after each
+  task automatic count_resets();
+    logic [63:0] features [$];
+    logic [15:0] value;
+    int offset;
+    int tiles;
+    int duration [3];
+    int target;
+    int expected;
+    int read_edge;
+    string timing;
+    box_clear(1, "count");
+    features.push_back(box_feature(-40, -40, 40, 40));
+    box_set(1, features, 64);
+    fill_gap_percent = 0;
+    format_ready_percent = 100;
+    start_outstanding = 2;
+    quiet_core_reset();
+
+    fork
+      begin
+        count_stream = 1'b1;
+        count_reader();
+      end
+      begin
+        for (int step = 0; step < 36; step++) begin
+          // one to three tiles, so the count before the reset is 1, 2 or 3
+          offset = (step < 32) ? step : 31 - step;
+          tiles = 1 + step % 3;
+          for (int k = 0; k < tiles; k++)
+            fill_queue.push_back(set_id(1, 0));
+          start_budget = start_pulses + tiles;
+
+          // a reset ahead of the pulse is timed from the tile begin, by the durations seen so far
+          if (offset >= 0) begin
+            repeat (tiles)
+              @(posedge tile_done);
+            @(posedge clk);
+            duration[tiles - 1] = cycle - begin_cycle;
+            wait_clk(offset);
+          end else begin
+            `WAIT_UNTIL(begins >= tiles, TILE_TIMEOUT, "the last tile before the count reset did not begin")
+            target = begin_cycle + duration[tiles - 1] + offset;
+            if (cycle > target)
+              fail($sformatf("bench: the reset %0d cycles before tile_done was aimed at cycle %0d, already past", -offset, target));
+            wait (cycle >= target + 1);
+          end
+          #(phase_ns(period_ns));
+          rst_n = 1'b0;
+          timing = (offset >= 0) ? $sformatf("%0d cycles after tile_done", offset) :
+                                   $sformatf("%0d cycles before tile_done", -offset);
+
+          // a pulse at the first three edges of the reset counts, and one at the fourth may
+          wait_clk(6);
+          expected = count_late;
+          checks++;
+          if (offset >= 0 && expected != tiles)
+            fail($sformatf("%0d tile_done pulses before a core reset %s, expected %0d", expected, timing, tiles));
+          else if (offset >= -3 && expected != tiles)
+            fail($sformatf("tile_done of tile %0d was due at edge %0d after rst_n fell and was not counted (count %0d)",
+                           tiles, -offset, expected));
+          else if (offset < 0 && offset >= -3 && count_pulse_edge != -offset)
+            fail($sformatf("bench: tile_done came at edge %0d after rst_n fell, expected at edge %0d",
+                           count_pulse_edge, -offset));
+          if (offset < 0)
+            $display("INFO tile_done due at edge %0d after rst_n fell, count %0d of %0d tiles at the reset",
+                     -offset, expected, tiles);
+
+          // two reads inside a reset of 40 ring cycles
+          for (int read = 0; read < 2; read++) begin
+            read_edge = (read == 0) ? 11 : pick(24, 32);
+            wait (core_ring_low >= read_edge);
+            ring_read(REG_COUNT, value);
+            checks++;
+            if (int'(value) != expected)
+              fail($sformatf("tile_count read sent %0d ring cycles into a core reset %s returned %0d, expected %0d",
+                             read_edge, timing, value, expected));
+          end
+          wait (core_ring_low >= 40);
+          @(posedge clk);
+          #(phase_ns(period_ns));
+          rst_n = 1'b1;
+
+          wait_core_up();
+          wait_ring(6);
+          ring_read(REG_COUNT, value);
+          checks++;
+          if (value != 16'd0)
+            fail($sformatf("tile_count read after a core reset %s returned %0d, expected 0", timing, value));
+        end
+        count_stream = 1'b0;
+      end
+    join
+    wait_ring(4);
+
+    // a ring reset inside a core reset clears the ring's copy, so a read may return 0
+    for (int k = 0; k < 2; k++)
+      fill_queue.push_back(set_id(1, 0));
+    start_budget = start_pulses + 2;
+    repeat (2)
+      @(posedge tile_done);
+    @(posedge clk);
+    wait_clk(pick(0, 31));
+    #(phase_ns(period_ns));
+    rst_n = 1'b0;
+    wait_ring(4);
+    ring_reset_pulse(pick(8, 20));
+    for (int read = 0; read < 2; read++) begin
+      wait_ring(read == 0 ? 6 : 12);
+      ring_read(REG_COUNT, value);
+      checks++;
+      if (value != 16'd0 && value != 16'd2)
+        fail($sformatf("tile_count read after a ring reset inside a core reset returned %0d, expected 0 or 2", value));
+    end
+    @(posedge clk);
+    #(phase_ns(period_ns));
+    rst_n = 1'b1;
+    wait_core_up();
+    wait_ring(6);
+    ring_read(REG_COUNT, value);
+    checks++;
+    if (value != 16'd0)
+      fail($sformatf("tile_count read after a core reset with a ring reset inside returned %0d, expected 0", value));
+
+    fill_queue.push_back(set_id(1, 0));
+    start_budget = start_pulses + 1;
+    `WAIT_UNTIL(tiles_sent >= 1, TILE_TIMEOUT, "tile after the count resets was not sent")
+    check_status(3'b000, "count resets");
+    check_count("count resets");
+  endtask
+
   task automatic run_core_reset();
     bit ok;
     int sets;
     int epoch;
     int base;
-    power_up();
+    power_up_ring_first();
     load_case(0, "edges", ok);
     if (!ok)
       return;
@@ -1879,6 +2114,8 @@
       check_status(3'b000, $sformatf("short core reset %0d", pass));
       check_count($sformatf("short core reset %0d", pass));
     end
+
+    count_resets();
   endtask
 
   // ring traffic with every kind of packet, only reads where the node takes it
@@ -1965,6 +2202,10 @@
           ring_fall_packet = 1'b1;
           ring_reset_data = ring_packet(1'b1, 0, 6'(pass + 2), 1'b0, 1'b0, 4'h0, kept[pass + 2] ^ 16'h002A);
           ring_reset_packet = 1'b1;
+          // the node takes this read at the first edge that it can after the reset, where the
+          // count copy must already hold the count again
+          ring_release_data = ring_packet(1'b0, 0, REG_COUNT, 1'b0, 1'b0, 4'h0, 16'h0);
+          ring_release_packet = 1'b1;
           ring_reset_pulse(pick(8, 20));
           wait_ring(8);
           ring_read(6'(pass), value);
@@ -2118,6 +2359,240 @@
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
@@ -2127,6 +2602,7 @@
 
   initial begin
     longint unsigned seed_value;
+    string next_name;
     void'($value$plusargs("test=%s", test_name));
     if (!$value$plusargs("seed=%d", seed_value))
       seed_value = 1;
@@ -2145,8 +2621,10 @@
       shadow_value[i] = '0;
       shadow_known[i] = 1'b0;
     end
-    for (int i = 0; i < 64; i++)
-      count_history[i] = 0;
+    for (int i = 0; i < 64; i++) begin
+      count_early_history[i] = 0;
+      count_late_history[i] = 0;
+    end
     for (int i = 0; i < 8; i++) begin
       ring_history_valid[i] = 1'b0;
       ring_history_data[i] = '0;
@@ -2158,18 +2636,14 @@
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
