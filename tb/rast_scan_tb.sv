`timescale 1ns/1ps

module rast_scan_tb;

  // longest chain that the flush will wait for, set from the netlist's flip-flop count
  parameter int MAX_LENGTH = 16384;
  parameter int SEED = 1;

  localparam int CHAINS = 8;
  localparam int MARGIN = 8;
  localparam int RANDOM_BITS = 128;
  localparam int HISTORY = 3 * (MAX_LENGTH + MARGIN) + RANDOM_BITS + 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // shift mode, every other input held
  rast dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_sel       (1'b0),
    .fill_last      (1'b0),
    .fill_data      (64'h0),
    .tile_start     (1'b0),
    .tile_done      (),
    .fmt_valid      (),
    .fmt_ready      (1'b0),
    .fmt_last       (),
    .fmt_data       (),
    .pass_in        (256'h0),
    .pass_out       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'h0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at 10 ns in opposite phase, so that a chain output that moves with the other
  // clock, a falling edge or scan_in changes between the two samples of one cycle
  always #5 clk = ~clk;

  initial begin
    #5;
    forever #5 ring_clk = ~ring_clk;
  end

  // sent and received bits per chain
  logic sent [CHAINS][HISTORY];
  logic early [CHAINS][HISTORY];
  logic late [CHAINS][HISTORY];
  int cycles [CHAINS];
  int first_known [CHAINS];
  integer seed_state = SEED;

  function automatic bit unknown(input logic value);
    return (value !== 1'b0) && (value !== 1'b1);
  endfunction

  function automatic string clock_of(input int chain);
    return (chain == 7) ? "ring_clk" : "clk";
  endfunction

  function automatic string polarity_of(input bit inverting);
    return inverting ? "inverting" : "direct";
  endfunction

  // zeros until every output is known, then ones, a random run and zeros to drain it
  // the random run is short, since a chain full of random data makes every cell of the
  // netlist toggle and the simulation several times slower
  task automatic shift_domain(input int domain);
    int first;
    int last;
    int cycle;
    int zero_end;
    int span;
    logic value;
    logic [31:0] random_word;
    bit all_known;

    first = (domain == 0) ? 0 : 7;
    last = (domain == 0) ? 6 : 7;
    for (int chain = first; chain <= last; chain++) begin
      first_known[chain] = -1;
      sent[chain][0] = 1'b0;
      scan_in[chain] = 1'b0;
    end

    cycle = 0;
    zero_end = -1;
    span = 0;
    while ((zero_end < 0) || (cycle < zero_end + 2 * span + RANDOM_BITS)) begin
      if (domain == 0) begin
        @(posedge clk);
      end else begin
        @(posedge ring_clk);
      end
      cycle++;

      #4;
      for (int chain = first; chain <= last; chain++) begin
        early[chain][cycle] = scan_out[chain];
      end

      #2;
      for (int chain = first; chain <= last; chain++) begin
        if ((zero_end < 0) || (cycle < zero_end)) begin
          value = 1'b0;
        end else if (cycle < zero_end + span) begin
          value = 1'b1;
        end else if (cycle < zero_end + span + RANDOM_BITS) begin
          random_word = $random(seed_state);
          value = random_word[0];
        end else begin
          value = 1'b0;
        end
        sent[chain][cycle] = value;
        scan_in[chain] = value;
      end

      #3;
      all_known = 1'b1;
      for (int chain = first; chain <= last; chain++) begin
        late[chain][cycle] = scan_out[chain];
        if ((first_known[chain] < 0) && !unknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (first_known[chain] < 0) begin
          all_known = 1'b0;
        end
      end

      if ((zero_end < 0) && (all_known || (cycle >= MAX_LENGTH))) begin
        zero_end = cycle + MARGIN;
        span = 0;
        for (int chain = first; chain <= last; chain++) begin
          if (first_known[chain] > span) begin
            span = first_known[chain];
          end
        end
        span = span + MARGIN;
      end
    end

    for (int chain = first; chain <= last; chain++) begin
      cycles[chain] = cycle;
    end
  endtask

  // chain length and polarity
  int length [CHAINS];
  bit inverted [CHAINS];
  bit good [CHAINS];

  task automatic check_chain(input int chain);
    bit changed;
    string clock_name;

    clock_name = clock_of(chain);
    good[chain] = 1'b0;
    length[chain] = first_known[chain];
    inverted[chain] = 1'b0;
    if (length[chain] < 0) begin
      $display("chain %0d %s FAIL scan_out stays unknown for %0d cycles", chain, clock_name, cycles[chain]);
      return;
    end

    inverted[chain] = late[chain][length[chain]] ^ sent[chain][0];
    changed = 1'b0;
    for (int cycle = length[chain]; cycle <= cycles[chain]; cycle++) begin
      if (early[chain][cycle] !== late[chain][cycle]) begin
        $display("chain %0d %s FAIL scan_out changes away from the rising edge at cycle %0d, so the length is not a whole number of %s flip-flops",
                 chain, clock_name, cycle, clock_name);
        return;
      end
      if (unknown(late[chain][cycle])) begin
        $display("chain %0d %s FAIL unknown scan_out at cycle %0d, after the flush reached it at cycle %0d",
                 chain, clock_name, cycle, length[chain]);
        return;
      end
      if (late[chain][cycle] !== late[chain][length[chain]]) begin
        changed = 1'b1;
      end
    end
    if (!changed) begin
      $display("chain %0d %s FAIL scan_out is constant at %b", chain, clock_name, late[chain][length[chain]]);
      return;
    end

    for (int cycle = length[chain]; cycle <= cycles[chain]; cycle++) begin
      if (late[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
        $display("chain %0d %s FAIL scan_out at cycle %0d differs from the bit sent %0d cycles before",
                 chain, clock_name, cycle, length[chain]);
        return;
      end
    end
    good[chain] = 1'b1;
  endtask

  int total;
  bit passed;

  initial begin
    fork
      shift_domain(0);
      shift_domain(1);
    join

    total = 0;
    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
      if (good[chain]) begin
        $display("chain %0d %s length %0d polarity %s", chain, clock_of(chain), length[chain],
                 polarity_of(inverted[chain]));
        total += length[chain];
      end else begin
        passed = 1'b0;
      end
    end
    $display("scan flip-flops %0d", total);
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  initial begin
    #((HISTORY + 100) * 10.0);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
