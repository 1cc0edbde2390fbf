`timescale 1ns/1ps

module rast_xcheck_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg fill_valid = 1'b0;
  reg fill_sel = 1'b0;
  reg fill_last = 1'b0;
  reg [63:0] fill_data = 64'h0;
  reg tile_start = 1'b0;
  reg fmt_ready = 1'b1;
  reg [255:0] pass_in = 256'h0;
  reg ring_in_valid = 1'b0;
  reg [31:0] ring_in_data = 32'h0;
  wire fill_ready;
  wire tile_done;
  wire fmt_valid;
  wire fmt_last;
  wire [63:0] fmt_data;
  wire [255:0] pass_out;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [7:0] scan_out;

  // +float_ring_reset or +float_core_reset leaves that pin undriven, to show that the check fails
  reg ring_reset_driven = 1'b1;
  reg core_reset_driven = 1'b1;
  wire ring_rst_pin = ring_reset_driven ? ring_rst_n : 1'bz;
  wire rst_pin = core_reset_driven ? rst_n : 1'bz;

  rast dut (
    .clk            (clk),
    .rst_n          (rst_pin),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pin),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_sel       (fill_sel),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .tile_start     (tile_start),
    .tile_done      (tile_done),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (fmt_ready),
    .fmt_last       (fmt_last),
    .fmt_data       (fmt_data),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  always #0.4705 clk = ~clk;

  initial begin
    #2.37;
    forever #5 ring_clk = ~ring_clk;
  end

  integer failures = 0;
  integer core_checks = 0;
  integer ring_checks = 0;
  integer core_up = 0;
  integer ring_up = 0;
  integer core_low = 0;
  integer ring_low = 0;
  integer dones = 0;
  integer beats = 0;
  integer replies = 0;

  function unknown(input value);
    unknown = (value !== 1'b0) && (value !== 1'b1);
  endfunction

  task report(input [8*16-1:0] name, input value);
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("XCHECK FAIL %0s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // core outputs known, from eight edges into reset and ten after release
  always @(posedge clk) begin
    if (!rst_n) begin
      core_up = 0;
      core_low = core_low + 1;
    end else begin
      core_up = core_up + 1;
      core_low = 0;
    end
    if (core_up >= 10 || core_low >= 8) begin
      core_checks = core_checks + 1;
      if (unknown(fill_ready))
        report("fill_ready", fill_ready);
      if (unknown(tile_done))
        report("tile_done", tile_done);
      if (unknown(fmt_valid))
        report("fmt_valid", fmt_valid);
      if (unknown(fmt_last))
        report("fmt_last", fmt_last);
      if (tile_done === 1'b1)
        dones = dones + 1;
      if (fmt_valid === 1'b1 && fmt_ready)
        beats = beats + 1;
    end
  end

  // ring output known, likewise in ring_clk edges
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_up = 0;
      ring_low = ring_low + 1;
    end else begin
      ring_up = ring_up + 1;
      ring_low = 0;
    end
    if (ring_up >= 10 || ring_low >= 8) begin
      ring_checks = ring_checks + 1;
      if (unknown(ring_out_valid))
        report("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1)
        replies = replies + 1;
    end
  end

  always @(posedge clk)
    pass_in <= {8{$random}};

  initial begin
    #20000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

  task fill_word(input sel, input last, input [63:0] data);
    integer waited;
    begin
      fill_valid <= 1'b1;
      fill_sel <= sel;
      fill_last <= last;
      fill_data <= data;
      waited = 0;
      @(posedge clk);
      while (fill_ready !== 1'b1 && waited < 200) begin
        @(posedge clk);
        waited = waited + 1;
      end
      fill_valid <= 1'b0;
    end
  endtask

  task ring_send(input [31:0] packet);
    begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= packet;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
    end
  endtask

  initial begin
    if ($test$plusargs("float_ring_reset"))
      ring_reset_driven = 1'b0;
    if ($test$plusargs("float_core_reset"))
      core_reset_driven = 1'b0;

    // both resets with the clocks running, then release
    repeat (8) @(posedge ring_clk);
    #3.1 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // square bin set
    fill_word(1'b0, 1'b0, {18'h0, 1'b0, 1'b0, 20'h00800, 12'h000, 12'h100});
    fill_word(1'b0, 1'b0, {18'h0, 1'b0, 1'b0, 20'h00800, 12'h100, 12'h000});
    fill_word(1'b0, 1'b0, {18'h0, 1'b0, 1'b0, 20'h00800, 12'h000, 12'hF00});
    fill_word(1'b0, 1'b0, {18'h0, 1'b1, 1'b0, 20'h00800, 12'hF00, 12'h000});
    fill_word(1'b1, 1'b1, {3'h0, 9'd4, 8'd0, 11'd16, 11'd16, 11'h7F0, 11'h7F0});
    @(posedge clk);
    tile_start <= 1'b1;
    @(posedge clk);
    tile_start <= 1'b0;

    // ring traffic
    repeat (12) @(posedge ring_clk);
    ring_send({1'b0, 3'd0, 6'h13, 1'b0, 1'b0, 4'h0, 16'h0});
    ring_send({1'b1, 3'd2, 6'h05, 1'b0, 1'b0, 4'h0, 16'h1234});
    ring_send({1'b1, 3'd0, 6'h10, 1'b0, 1'b0, 4'h0, 16'd64});

    // the tile and its 512 beats
    repeat (1500) @(posedge clk);
    if (dones != 1 || beats != 512) begin
      failures = failures + 1;
      $display("XCHECK FAIL the tile did not complete: %0d tile_done pulses, %0d beats", dones, beats);
    end
    if (replies != 3) begin
      failures = failures + 1;
      $display("XCHECK FAIL %0d of 3 ring packets came back", replies);
    end
    $display("XCHECK %0d core edges and %0d ring edges checked", core_checks, ring_checks);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d failures", failures);
    $finish;
  end

endmodule
