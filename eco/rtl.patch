--- a/rtl/rast.sv
+++ b/rtl/rast.sv
@@ -120,9 +120,11 @@
   logic [RADIUS_W-1:0]    ring_radius;
   logic                   ring_enable;
   logic                   ring_clear_status;
+  logic                   ring_tone;
   logic [16*6-1:0]        cfg_corr;
   logic [RADIUS_W-1:0]    cfg_radius;
   logic                   cfg_enable;
+  logic                   cfg_tone;
   logic                   commit_wait;
   logic                   core_ack;
   logic [3:0]             status;
@@ -339,6 +341,7 @@
     .root_group(root_group),
     .root_tile(root_tile),
     .root_pass(root_pass),
+    .cfg_tone(cfg_tone),
     .lane_sum(lane_sum),
     .tbuf_wr_en(tbuf_wr_en),
     .tbuf_wr_addr(tbuf_wr_addr),
@@ -406,6 +409,7 @@
     .ring_radius(ring_radius),
     .ring_enable(ring_enable),
     .ring_clear_status(ring_clear_status),
+    .ring_tone(ring_tone),
     .core_ack(core_ack),
     .status(status),
     .tile_count_gray(tile_count_gray)
@@ -421,6 +425,7 @@
     .ring_radius(ring_radius),
     .ring_enable(ring_enable),
     .ring_clear_status(ring_clear_status),
+    .ring_tone(ring_tone),
     .pipe_empty(pipe_empty),
     .fill_overflow_set(fill_overflow_set),
     .start_overrun_set(start_overrun_set),
@@ -429,6 +434,7 @@
     .cfg_corr(cfg_corr),
     .cfg_radius(cfg_radius),
     .cfg_enable(cfg_enable),
+    .cfg_tone(cfg_tone),
     .commit_wait(commit_wait),
     .core_ack(core_ack),
     .status(status),
--- a/rtl/rast_cfg_cdc.sv
+++ b/rtl/rast_cfg_cdc.sv
@@ -11,6 +11,7 @@
   input  logic [RADIUS_W-1:0] ring_radius,
   input  logic                ring_enable,
   input  logic                ring_clear_status,
+  input  logic                ring_tone,
 
   input  logic                pipe_empty,
   input  logic                fill_overflow_set,
@@ -21,6 +22,7 @@
   output logic [16*6-1:0]     cfg_corr,
   output logic [RADIUS_W-1:0] cfg_radius,
   output logic                cfg_enable,
+  output logic                cfg_tone,
   output logic                commit_wait,
   output logic                core_ack,
   output logic [3:0]          status,
@@ -38,6 +40,7 @@
   logic        start_overrun;
   logic        format_error;
   logic        core_in_reset;
+  logic        rst_delayed;
   logic [15:0] tile_count;
 
   // commit handshake
@@ -79,11 +82,13 @@
       cfg_corr <= '0;
       cfg_radius <= RADIUS_W'(RADIUS_DEFAULT);
       cfg_enable <= 1'b1;
+      cfg_tone <= 1'b0;
       clear_status_copy <= 1'b0;
     end else begin
       cfg_corr <= ring_corr;
       cfg_radius <= ring_radius;
       cfg_enable <= ring_enable;
+      cfg_tone <= ring_tone;
       clear_status_copy <= ring_clear_status;
     end
   end
@@ -145,10 +150,15 @@
   end
 
   // registered so that the ring samples one changing bit, never a decoding glitch
+  // The Gray count holds through a core reset and clears one cycle after it, so the ring
+  // still receives a count that changed just before the reset. It takes the count once more
+  // in the first reset cycle, which is when the last counted tile_done arrives.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      tile_count_gray <= '0;
-    end else begin
+    rst_delayed <= rst;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_delayed) begin
       tile_count_gray <= tile_count ^ (tile_count >> 1);
     end
   end
--- a/rtl/rast_ring.sv
+++ b/rtl/rast_ring.sv
@@ -15,6 +15,7 @@
   output logic [RADIUS_W-1:0] ring_radius,
   output logic                ring_enable,
   output logic                ring_clear_status,
+  output logic                ring_tone,
 
   input  logic                core_ack,
   input  logic [3:0]          status,
@@ -53,12 +54,14 @@
   logic [RADIUS_W-1:0] shadow_radius;
   logic                shadow_enable;
   logic                shadow_clear_status;
+  logic                shadow_tone;
   logic                commit_request;
 
   logic        ack_sync;
   logic [3:0]  status_sync;
   logic [15:0] count_sync;
   logic [15:0] count_previous;
+  logic        count_hold;
   logic [15:0] count_copy;
   logic [15:0] count_binary;
 
@@ -112,6 +115,7 @@
     if (write_accept && select_control) begin
       shadow_enable <= write_data[0];
       shadow_clear_status <= write_data[1];
+      shadow_tone <= write_data[2];
     end
   end
 
@@ -119,6 +123,7 @@
   assign ring_radius = shadow_radius;
   assign ring_enable = shadow_enable;
   assign ring_clear_status = shadow_clear_status;
+  assign ring_tone = shadow_tone;
 
   // commit request
   always_ff @(posedge ring_clk) begin
@@ -159,16 +164,26 @@
   );
 
   // tile count copy
-  // a core reset moves several count bits at once, so the copy holds while the core is in reset
-  // and takes a sample only when two successive samples agree
+  // The end of a core reset moves several count bits at once, so the copy takes a sample only
+  // when two successive samples agree. A ring reset that ends during a core reset leaves the
+  // copy at 0 until the core is seen out of reset, because at power-up the core's count is
+  // unknown until then.
   always_ff @(posedge ring_clk) begin
     count_previous <= count_sync;
   end
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
+      count_hold <= status_sync[3];
+    end else if (!status_sync[3]) begin
+      count_hold <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
       count_copy <= '0;
-    end else if (!status_sync[3] && count_sync == count_previous) begin
+    end else if (!count_hold && count_sync == count_previous) begin
       count_copy <= count_sync;
     end
   end
@@ -189,7 +204,7 @@
     end else if (select_radius) begin
       read_value[RADIUS_W-1:0] = shadow_radius;
     end else if (select_control) begin
-      read_value[1:0] = {shadow_clear_status, shadow_enable};
+      read_value[2:0] = {shadow_tone, shadow_clear_status, shadow_enable};
     end else if (select_commit) begin
       read_value[0] = busy;
     end else if (select_status) begin
--- a/rtl/rast_tile_wr.sv
+++ b/rtl/rast_tile_wr.sv
@@ -11,6 +11,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic                     root_pass,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic                     cfg_tone,
   input  logic [LANES*COV_W-1:0]   lane_sum,
   output logic [1:0]               tbuf_wr_en,
   output logic [7:0]               tbuf_wr_addr,
@@ -22,6 +23,7 @@
   localparam int FIRST = 2;
   localparam int FINAL = 9;
   localparam int TAG_W = 8 + PASSES;
+  localparam int TONE_COPIES = 8;
 
   logic                    root_write;
   logic [TAG_W-1:0]        root_tags;
@@ -30,6 +32,8 @@
   logic [7:0]              final_group;
   logic                    final_tile;
   logic [LANES*8-1:0]      gray;
+  logic [TONE_COPIES-1:0]  tone_copy;
+  logic [127:0]            tone_mask;
   logic                    word_load;
   logic                    word_clk;
 
@@ -92,6 +96,20 @@
     assign gray[lane*8 +: 8] = rounded[COV_W-2] ? 8'hff : rounded[7:0];
   end
 
+  // tone copies, one for each 16 bits of the word
+  // The active tone changes only while the pipeline is empty, so the copies have settled
+  // long before the next word is written.
+  for (genvar copy = 0; copy < TONE_COPIES; copy++) begin : g_tone_copy
+    (* keep *)
+    always_ff @(posedge clk) begin
+      tone_copy[copy] <= cfg_tone;
+    end
+  end
+
+  for (genvar position = 0; position < 128; position++) begin : g_tone_mask
+    assign tone_mask[position] = tone_copy[position / 16];
+  end
+
   // edge 10 write request
   if (PASSES == 2) begin : g_two_pass
     logic        hold_load;
@@ -114,13 +132,13 @@
     end
 
     always_ff @(posedge word_clk) begin
-      tbuf_wr_data <= {gray, hold};
+      tbuf_wr_data <= {gray, hold} ^ tone_mask;
     end
   end else begin : g_one_pass
     assign word_load = line_write[FINAL];
 
     always_ff @(posedge word_clk) begin
-      tbuf_wr_data <= gray;
+      tbuf_wr_data <= gray ^ tone_mask;
     end
   end
 
