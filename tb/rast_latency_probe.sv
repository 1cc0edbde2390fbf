`timescale 1ns/1ps

module rast_latency_probe;

  rast_tb bench ();

  localparam int HELD_NONE = 0;
  localparam int HELD_TILE = 1;
  localparam int HELD_FILL = 2;
  localparam int HELD_BUFFER = 3;
  localparam int HELD_CONFIG = 4;
  localparam int HELD_PIPELINE = 5;
  localparam int HELD_RESET = 6;

  function automatic string held_name(input int held);
    case (held)
      HELD_NONE: return "none";
      HELD_TILE: return "tile";
      HELD_FILL: return "fill";
      HELD_BUFFER: return "buffer";
      HELD_CONFIG: return "config";
      HELD_PIPELINE: return "pipeline";
      default: return "reset";
    endcase
  endfunction

  typedef struct packed {
    int         edge_index;
    int         tile;
    logic [7:0] group;
    logic       buffer;
    logic       read;
  } token_t;

  typedef struct packed {
    int edge_index;
    int held;
  } start_t;

  typedef struct packed {
    int tile;
    int begin_edge;
    int swap_edge;
  } tile_t;

  // core views
  logic         core_reset;
  logic         token_valid;
  logic         token_group_last;
  logic         token_empty;
  logic         token_pass;
  logic [7:0]   token_group;
  logic         token_buffer;
  logic [1:0]   edge_read;
  logic [7:0]   edge_address;
  logic [1:0]   edge_enable;
  logic [1:0]   edge_write;
  logic [7:0]   edge_pin_address [2];
  logic [1:0]   tile_enable;
  logic [1:0]   tile_write;
  logic [7:0]   tile_pin_address [2];
  logic         tile_start;
  logic         start_seen;
  logic         start_overrun;
  logic [1:0]   pending;
  logic         tile_begin;
  logic         bank_swap;
  logic         swap_wait;
  logic         tile_done;
  logic         back_done;
  logic         walker_busy;
  logic         next_buffer;
  logic [1:0]   buffer_writing;
  logic [1:0]   buffer_full;
  logic         commit_wait;
  logic         config_enable;
  logic         apply;
  logic [255:0] pass_in;
  logic [255:0] pass_out;

  assign core_reset = bench.dut.core_rst_port;
  assign token_valid = bench.dut.tok_valid;
  assign token_group_last = bench.dut.tok_group_last;
  assign token_empty = bench.dut.tok_empty;
  assign token_pass = bench.dut.tok_pass;
  assign token_group = bench.dut.tok_group;
  assign token_buffer = bench.dut.tok_tile;
  assign edge_read = bench.dut.edge_rd_en;
  assign edge_address = bench.dut.edge_rd_addr;
  assign edge_enable = {bench.dut.u_edge1.u_mem.ce_in, bench.dut.u_edge0.u_mem.ce_in};
  assign edge_write = {bench.dut.u_edge1.u_mem.we_in, bench.dut.u_edge0.u_mem.we_in};
  assign edge_pin_address[0] = bench.dut.u_edge0.u_mem.addr_in;
  assign edge_pin_address[1] = bench.dut.u_edge1.u_mem.addr_in;
  assign tile_enable = {bench.dut.u_tile1.u_mem.ce_in, bench.dut.u_tile0.u_mem.ce_in};
  assign tile_write = {bench.dut.u_tile1.u_mem.we_in, bench.dut.u_tile0.u_mem.we_in};
  assign tile_pin_address[0] = bench.dut.u_tile0.u_mem.addr_in;
  assign tile_pin_address[1] = bench.dut.u_tile1.u_mem.addr_in;
  assign tile_start = bench.tile_start;
  assign start_seen = bench.dut.u_tile_ctrl.start_seen;
  assign start_overrun = bench.dut.u_tile_ctrl.overrun;
  assign pending = bench.dut.u_tile_ctrl.pending;
  assign tile_begin = bench.dut.u_tile_ctrl.tile_begin;
  assign bank_swap = bench.dut.u_tile_ctrl.bank_swap;
  assign swap_wait = bench.dut.u_tile_ctrl.swap_wait;
  assign tile_done = bench.dut.tile_done;
  assign back_done = bench.dut.u_tile_ctrl.back_done;
  assign walker_busy = bench.dut.u_tile_ctrl.walker_busy;
  assign next_buffer = bench.dut.u_tile_ctrl.next_buf;
  assign buffer_writing = bench.dut.u_tile_ctrl.buf_writing;
  assign buffer_full = bench.dut.u_tile_ctrl.buf_full;
  assign commit_wait = bench.dut.u_cfg_cdc.commit_wait;
  assign config_enable = bench.dut.u_cfg_cdc.cfg_enable;
  assign apply = bench.dut.u_cfg_cdc.apply;
  assign pass_in = bench.pass_in;
  assign pass_out = bench.pass_out;

  // ring views
  logic        ring_reset;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        commit_accept;
  logic        busy;

  assign ring_reset = bench.dut.ring_rst_port;
  assign ring_in_valid = bench.ring_in_valid;
  assign ring_in_data = bench.ring_in_data;
  assign commit_accept = bench.dut.u_ring.write_accept && bench.dut.u_ring.select_commit
                         && bench.dut.u_ring.write_data[0];
  assign busy = bench.dut.u_ring.busy;

  // each view is read before the rising edge updates it, so an SRAM pin is timed at the edge
  // that samples it and a register at the edge that loaded it, one edge earlier
  int clk_edge = 0;
  int ring_edge = 0;
  int errors = 0;

  function automatic void probe_error(input string message);
    errors++;
    if (errors <= 20)
      $display("PROBE ERROR at %0.3f ns, clk edge %0d: %s", $realtime, clk_edge, message);
  endfunction

  // tokens, tiles and requests in flight
  token_t tokens [$];
  start_t starts [$];
  tile_t tiles [$];
  int tile_edges [int];
  int tile_empty [int];
  int walked = 0;
  int begun = 0;
  int last_done = -1;
  bit start_sampled = 1'b0;
  start_t start_candidate;

  // commit in flight
  bit commit_sampled = 1'b0;
  int commit_candidate_edge = 0;
  real commit_candidate_time = 0.0;
  bit commit_open = 1'b0;
  bit commit_applied = 1'b0;
  bit commit_waiting = 1'b0;
  int commit_edge = 0;
  real commit_time = 0.0;
  int commit_held = HELD_NONE;
  int commit_wait_edge = 0;
  int commit_clk_cycles = 0;

  // passthrough latency runs
  logic [255:0] pass_history [0:7];
  int pass_latency = 0;
  int pass_edges = 0;
  int pass_first = 0;

  function automatic void pass_report();
    if (pass_edges > 0)
      $display("LATENCY passthrough %0d cycles edges=%0d first=%0d", pass_latency, pass_edges, pass_first);
  endfunction

  function automatic int start_held();
    if (pending != 2'd0 || walker_busy || tile_begin || bank_swap || swap_wait)
      return HELD_TILE;
    if (!back_done)
      return HELD_FILL;
    if (buffer_writing[next_buffer] || buffer_full[next_buffer])
      return HELD_BUFFER;
    if (commit_wait || !config_enable)
      return HELD_CONFIG;
    return HELD_NONE;
  endfunction

  always @(posedge bench.clk) begin : clk_events
    token_t token;
    start_t request;
    tile_t record;
    int done_edge;
    int latency;

    if (core_reset) begin
      tokens.delete();
      starts.delete();
      tiles.delete();
      walked = begun;
      last_done = -1;
      start_sampled = 1'b0;
    end else begin

      // tile-buffer writes
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (tile_enable[buffer] && tile_write[buffer]) begin
          if (tokens.size() == 0) begin
            probe_error($sformatf("tile buffer %0d writes group %0d with no token in flight",
                                  buffer, tile_pin_address[buffer]));
          end else begin
            token = tokens.pop_front();
            if (token.group != tile_pin_address[buffer] || token.buffer != 1'(buffer))
              probe_error($sformatf("tile buffer %0d writes group %0d, the oldest token is group %0d of buffer %0d",
                                    buffer, tile_pin_address[buffer], token.group, token.buffer));
            $display("LATENCY edge_to_write %0d cycles tile=%0d group=%0d buffer=%0d read=%0d",
                     clk_edge - token.edge_index, token.tile, token.group, buffer, token.read);
          end
        end
      end

      // walker tokens, whose edge-bank read is sampled at this edge
      if (token_valid) begin
        if (!tile_edges.exists(walked)) begin
          tile_edges[walked] = 0;
          tile_empty[walked] = 0;
        end
        if (token_empty)
          tile_empty[walked]++;
        else
          tile_edges[walked]++;
        if (|edge_read) begin
          if (!edge_enable[edge_read[1]] || edge_write[edge_read[1]] || edge_pin_address[edge_read[1]] != edge_address)
            probe_error($sformatf("edge bank %0d pins do not show the read of address %0d",
                                  edge_read[1], edge_address));
        end
        if (token_group_last && (rast_pkg::PASSES == 1 || token_pass)) begin
          token.edge_index = clk_edge;
          token.tile = walked;
          token.group = token_group;
          token.buffer = token_buffer;
          token.read = |edge_read;
          tokens.push_back(token);
          if (token_group == 8'd255)
            walked++;
        end
      end

      // start requests, accepted one edge after the port samples them
      if (start_seen && start_sampled) begin
        if (!start_overrun)
          starts.push_back(start_candidate);
      end else if (start_seen) begin
        probe_error("start_seen is set with no tile_start sampled");
      end
      start_sampled = tile_start;
      start_candidate.edge_index = clk_edge;
      start_candidate.held = start_held();

      // tile begin and bank swap, set at the edge before
      if (tile_begin) begin
        record.tile = begun;
        record.begin_edge = clk_edge - 1;
        record.swap_edge = -1;
        tiles.push_back(record);
        begun++;
        if (starts.size() == 0) begin
          probe_error("tile begins with no accepted tile_start");
        end else begin
          request = starts.pop_front();
          $display("LATENCY start_to_begin %0d cycles tile=%0d held=%s",
                   clk_edge - 1 - request.edge_index, record.tile, held_name(request.held));
        end
      end
      if (bank_swap) begin
        for (int index = 0; index < tiles.size(); index++) begin
          if (tiles[index].swap_edge < 0) begin
            tiles[index].swap_edge = clk_edge - 1;
            break;
          end
        end
      end

      // tile_done port register
      if (tile_done) begin
        done_edge = clk_edge - 1;
        if (tiles.size() == 0 || tiles[0].swap_edge < 0) begin
          probe_error("tile_done with no tile begun");
        end else begin
          record = tiles.pop_front();
          $display("LATENCY begin_to_done %0d cycles tile=%0d edges=%0d empty=%0d",
                   done_edge - record.begin_edge, record.tile, tile_edges[record.tile], tile_empty[record.tile]);
          $display("LATENCY swap_to_done %0d cycles tile=%0d behind=%0d",
                   done_edge - record.swap_edge, record.tile, record.swap_edge > record.begin_edge);
          if (last_done >= 0)
            $display("LATENCY done_interval %0d cycles tile=%0d", done_edge - last_done, record.tile);
          tile_edges.delete(record.tile);
          tile_empty.delete(record.tile);
        end
        last_done = done_edge;
      end
    end

    // commit seen and applied by the core
    if (commit_open && (core_reset || !bench.rst_n))
      commit_held = HELD_RESET;
    if (commit_open && !commit_applied) begin
      commit_clk_cycles++;
      if (commit_wait && !commit_waiting) begin
        commit_waiting = 1'b1;
        commit_wait_edge = clk_edge;
        if (commit_held != HELD_RESET)
          commit_held = apply ? HELD_NONE : HELD_PIPELINE;
      end
      if (apply) begin
        commit_applied = 1'b1;
        $display("LATENCY commit_to_apply %0.3f ns held=%s clk_cycles=%0d",
                 $realtime - commit_time, held_name(commit_held), commit_clk_cycles);
        if (commit_held == HELD_PIPELINE) begin
          if (last_done < commit_wait_edge)
            probe_error("a waiting commit is applied with no tile_done since it was seen");
          else
            $display("LATENCY done_to_apply %0d cycles", clk_edge - last_done);
        end
      end
    end

    // passthrough, timed at the edge where the east neighbour samples pass_out
    if (clk_edge >= 8 && !bench.scan_en && !$isunknown(pass_out)) begin
      latency = -1;
      for (int delay = 6; delay >= 1; delay--)
        if (pass_out == pass_history[(clk_edge - delay) % 8])
          latency = delay;
      if (latency < 0)
        probe_error("pass_out matches no pass_in of the last six edges");
      if (latency != pass_latency) begin
        pass_report();
        pass_latency = latency;
        pass_edges = 0;
        pass_first = clk_edge;
      end
      pass_edges++;
    end
    pass_history[clk_edge % 8] = pass_in;

    clk_edge++;
  end

  always @(posedge bench.ring_clk) begin : ring_events
    if (commit_open && (ring_reset || !bench.ring_rst_n))
      commit_held = HELD_RESET;

    // busy of the commit register, cleared at the edge before
    if (commit_open && !busy) begin
      $display("LATENCY commit_to_busy_clear %0d cycles held=%s", ring_edge - 1 - commit_edge, held_name(commit_held));
      if (!commit_applied && commit_held != HELD_RESET)
        probe_error("commit busy fell before the core applied the commit");
      commit_open = 1'b0;
    end

    // a commit write taken by the node, sampled at the edge before
    if (commit_sampled && commit_accept && !ring_reset) begin
      commit_open = 1'b1;
      commit_applied = 1'b0;
      commit_waiting = 1'b0;
      commit_edge = commit_candidate_edge;
      commit_time = commit_candidate_time;
      commit_held = HELD_NONE;
      commit_clk_cycles = 0;
    end
    commit_sampled = ring_in_valid && !ring_reset && ring_in_data[31] && ring_in_data[30:28] == 3'd0
                     && ring_in_data[27:22] == 6'h12 && !ring_in_data[21] && ring_in_data[0];
    commit_candidate_edge = ring_edge;
    commit_candidate_time = $realtime;

    ring_edge++;
  end

  final begin
    pass_report();
    $display("PROBE END %0d errors, %0d tokens and %0d tiles in flight", errors, tokens.size(), tiles.size());
  end

endmodule
