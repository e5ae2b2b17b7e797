`timescale 1ns/1ps

module epc_tb;
  import epc_ref_pkg::*;
  import epc_bench_pkg::*;

  bench b = new();

  // clocks

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  realtime core_half = 0.435;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half = period_ns / 2.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #5 clk_ring = ~clk_ring;
  end

  // block

  logic [3:0] rx_valid = '0;
  logic [3:0][31:0] rx_header = '0;
  logic [3:0][511:0] rx_data = '0;
  wire [3:0] rx_credit;
  wire [1:0] tx_valid;
  wire [1:0][31:0] tx_tag;
  wire [1:0][511:0] tx_data;
  logic [1:0] tx_ready = '0;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [44:0] scan_in = '0;
  wire [44:0] scan_out;

  epc_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .rx0_valid(rx_valid[0]),
    .rx0_header(rx_header[0]),
    .rx0_data(rx_data[0]),
    .rx0_credit(rx_credit[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_header(rx_header[1]),
    .rx1_data(rx_data[1]),
    .rx1_credit(rx_credit[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_header(rx_header[2]),
    .rx2_data(rx_data[2]),
    .rx2_credit(rx_credit[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_header(rx_header[3]),
    .rx3_data(rx_data[3]),
    .rx3_credit(rx_credit[3]),
    .tx0_valid(tx_valid[0]),
    .tx0_tag(tx_tag[0]),
    .tx0_data(tx_data[0]),
    .tx0_ready(tx_ready[0]),
    .tx1_valid(tx_valid[1]),
    .tx1_tag(tx_tag[1]),
    .tx1_data(tx_data[1]),
    .tx1_ready(tx_ready[1]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // edges and reset levels

  int cycle = 0;
  int ring_cycle = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_checking = 1'b0;
  int ring_resets = 0;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    b.cycle = cycle;
    if (!rst_core_n) begin
      b.core_low_edges++;
    end else if (b.core_release_pending) begin
      b.core_release_pending = 1'b0;
      b.core_release_edge = cycle;
    end
  end

  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
    if (!rst_ring_n) begin
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
    end else begin
      ring_high_edges = ring_high_edges + 1;
    end
  end

  // Each embedding leaves an egress port whole: a transfer either starts an embedding at
  // index 0 or continues the open one at its next index. A core reset that has acted ends
  // the open embedding, so the first transfer after it starts at index 0 as well.
  logic [26:0] egress_open_tag[2];
  bit egress_open[2] = '{1'b0, 1'b0};
  bit egress_armed = 1'b0;

  // Called where tx_ready has just been driven for the next rising edge. Tag bits 23:0 name
  // the embedding, 25:24 are the index and 26 marks the last flit.
  function automatic void check_egress_whole();
    for (int q = 0; q < 2; q++) begin
      if (egress_armed && tx_valid[q] === 1'b1 && tx_ready[q] === 1'b1) begin
        if (egress_open[q]) begin
          a_egress_continues: assert (tx_tag[q][23:0] == egress_open_tag[q][23:0] &&
                                      tx_tag[q][25:24] == egress_open_tag[q][25:24] + 2'd1)
            else $error("tx%0d flit %h interleaved into the embedding of flit %h", q, tx_tag[q], egress_open_tag[q]);
        end else begin
          a_egress_starts: assert (tx_tag[q][25:24] == 2'd0)
            else $error("tx%0d started an embedding at flit %h", q, tx_tag[q]);
        end
        egress_open[q] = !tx_tag[q][26];
        egress_open_tag[q] = tx_tag[q][26:0];
      end
      if (!rst_core_n && b.core_low_edges >= CORE_RESET_ACT_EDGES) begin
        egress_armed = 1'b1;
        egress_open[q] = 1'b0;
      end
    end
  endfunction

  // inputs change half a period after the rising edge that the outputs are read against
  always @(negedge clk_core) begin
    b.cycle = cycle;
    b.core_step(rst_core_n, tx_valid, tx_tag, tx_data, rx_credit);
    for (int q = 0; q < 2; q++)
      tx_ready[q] = b.drive_ready[q];
    check_egress_whole();
    for (int p = 0; p < 4; p++) begin
      rx_valid[p] = b.drive_valid[p];
      rx_header[p] = b.drive_header[p];
      rx_data[p] = b.drive_data[p];
    end
  end

  // register ring: monitor

  typedef struct {
    logic [63:0] header;
    logic [63:0] payload;
    int cycle;
  } ring_packet_t;

  ring_packet_t ring_packets[$];
  bit ring_partial = 1'b0;
  logic [63:0] ring_partial_header = '0;
  int ring_partial_cycle = 0;

  always @(negedge clk_ring) begin
    if (!ring_checking && !rst_ring_n && ring_low_edges >= RING_RESET_ACT_EDGES)
      ring_checking = 1'b1;
    if (ring_checking) begin
      if (!rst_ring_n) begin
        if (ring_low_edges >= RING_RESET_ACT_EDGES && ring_out_valid !== 1'b0)
          b.fail("ring_out_valid is 1 during ring reset");
        ring_partial = 1'b0;
        ring_packets.delete();
      end else if ($isunknown(ring_out_valid)) begin
        b.fail("ring_out_valid unknown");
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data))
          b.fail($sformatf("ring_out_data unknown: %h", ring_out_data));
        if (!ring_partial) begin
          ring_partial = 1'b1;
          ring_partial_header = ring_out_data;
          ring_partial_cycle = ring_cycle;
        end else begin
          ring_packets.push_back('{ring_partial_header, ring_out_data, ring_partial_cycle});
          ring_partial = 1'b0;
        end
      end else if (ring_partial) begin
        b.fail($sformatf("ring header %h left without its payload", ring_partial_header));
        ring_partial = 1'b0;
      end
    end
  end

  // register ring: master

  // Drives words on consecutive ring cycles and returns the ring cycle of the first. Each
  // word is taken back after the edge that samples it, so two drivers can follow each other.
  task automatic ring_words(input logic [63:0] words[$], output int first_cycle);
    int resets = ring_resets;
    first_cycle = -1;
    foreach (words[i]) begin
      @(negedge clk_ring);
      if (ring_resets != resets)
        break;
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
      if (i == 0)
        first_cycle = ring_cycle;
    end
    @(posedge clk_ring);
  endtask

  always @(posedge clk_ring)
    ring_in_valid <= 1'b0;

  task automatic ring_wait_ready();
    wait (rst_ring_n && ring_high_edges >= RING_IGNORED_EDGES);
  endtask

  function automatic logic [63:0] request_header(bit write, int address, int hops);
    logic [63:0] h = '0;
    h[62] = write;
    h[61:56] = 6'(hops);
    h[15:0] = 16'(address);
    return h;
  endfunction

  // One process serves every ring access, so each call site holds only the request.
  bit request_write = 1'b0;
  int request_address = 0;
  logic [63:0] request_wdata = '0;
  int request_count = 0;
  int served_count = 0;
  int served_status = 0;
  logic [63:0] served_rdata = '0;

  task automatic ring_access(input bit write, input int address, input logic [63:0] wdata,
                             output int status, output logic [63:0] rdata);
    int ticket;
    wait (served_count == request_count);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_count++;
    ticket = request_count;
    wait (served_count == ticket);
    status = served_status;
    rdata = served_rdata;
  endtask

  initial begin
    logic [63:0] header;
    logic [63:0] words[$];
    int sent_cycle;
    int resets;
    int waited;
    ring_packet_t packet;

    forever begin
      wait (served_count != request_count);
      resets = ring_resets;
      if (ring_packets.size() != 0) begin
        b.fail($sformatf("unrequested ring packet %h %h", ring_packets[0].header, ring_packets[0].payload));
        ring_packets.delete();
      end
      header = request_header(request_write, request_address, 0);
      words.delete();
      words.push_back(header);
      words.push_back(request_write ? request_wdata : 64'd0);
      ring_words(words, sent_cycle);
      waited = 0;
      while (ring_packets.size() == 0 && ring_resets == resets && waited < 400) begin
        @(negedge clk_ring);
        waited++;
      end
      served_status = STATUS_ABANDONED;
      served_rdata = '0;
      if (ring_resets == resets && ring_packets.size() == 0)
        b.fail($sformatf("no ring response to %s of %h", request_write ? "write" : "read", request_address));
      if (ring_resets == resets && ring_packets.size() != 0) begin
        packet = ring_packets.pop_front();
        served_status = int'(packet.header[55:52]);
        served_rdata = packet.payload;
        if (packet.header[63] !== 1'b1 || packet.header[62] !== request_write || packet.header[61:56] !== 6'd0 ||
            packet.header[51:16] !== '0 || packet.header[15:0] !== 16'(request_address))
          b.fail($sformatf("ring response header %h to request %h", packet.header, header));
        b.check_response_timing(request_write, request_address, served_status, packet.cycle - sent_cycle,
                                packet.payload);
        if (request_write && packet.payload !== request_wdata)
          b.fail($sformatf("ring write response payload %h, write data %h", packet.payload, request_wdata));
        if (served_status > STATUS_BAD_ADDRESS)
          b.fail($sformatf("ring status %0d to %h", served_status, request_address));
      end
      served_count = request_count;
    end
  end

  task automatic ring_expect(bit write, int address, logic [63:0] wdata, int expected_status,
                             logic [63:0] expected_data, bit check_data);
    int status;
    logic [63:0] rdata;
    ring_access(write, address, wdata, status, rdata);
    b.check_response(write, address, status, rdata, expected_status, expected_data, check_data);
  endtask

  task automatic ring_read(int address, output logic [63:0] rdata);
    int status;
    ring_access(1'b0, address, '0, status, rdata);
    b.check_response(1'b0, address, status, rdata, STATUS_OK, '0, 1'b0);
  endtask

  task automatic ring_write(int address, logic [63:0] wdata);
    int status;
    logic [63:0] rdata;
    ring_access(1'b1, address, wdata, status, rdata);
    b.check_response(1'b1, address, status, rdata, STATUS_OK, '0, 1'b0);
  endtask

  task automatic write_ctrl(int limit);
    ring_write(ADDR_CTRL, 64'(limit));
    b.model_ctrl = limit;
  endtask

  task automatic load_table(int table_id, table_config t);
    logic [127:0] d = t.descriptor();
    ring_write(ADDR_DESC + 2 * table_id, d[63:0]);
    ring_write(ADDR_DESC + 2 * table_id + 1, d[127:64]);
    b.loaded[table_id] = t;
  endtask

  // counters, compared with the model while nothing is in flight

  task automatic check_counters();
    logic [63:0] value;
    for (int i = 0; i < 16; i++) begin
      ring_read(ADDR_RX_ERR + 16 * (i / 4) + i % 4, value);
      b.check_counter(i, value);
    end
  endtask

  // resets

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    b.core_reset_fell();
    rx_valid = '0;
  endtask

  task automatic core_reset_pulse(int length_cycles);
    core_reset_assert();
    #(2.0 * core_half * length_cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(realtime length);
    rst_ring_n = 1'b0;
    ring_resets++;
    ring_low_edges = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    b.model_scratch = '0;
    #(length);
    rst_ring_n = 1'b1;
  endtask

  // a point at a random phase of clk_core, clear of both edges
  task automatic core_phase();
    @(posedge clk_core);
    #(core_half * (0.1 + 1.7 * real'($urandom_range(0, 1000)) / 1000.0));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic drain(int timeout);
    int start = cycle;
    b.traffic = TRAFFIC_OFF;
    while (!b.idle() && cycle - start < timeout)
      @(negedge clk_core);
    b.check_drained(timeout);
    b.lockstep = 1'b0;
  endtask

  // malformed flits already queued leave before a counter is taken as settled
  task automatic settle_counters();
    b.malformed_percent = 0;
    b.mark_queued();
    while (!b.queued_sent())
      @(negedge clk_core);
    wait_cycles(60);
  endtask

  // class members are polled once a cycle, because a wait on a method call does not build everywhere
  task automatic wait_budget();
    while (b.traffic_budget != 0)
      @(negedge clk_core);
  endtask

  task automatic wait_completions(int target, int timeout);
    int start = cycle;
    while (b.completions < target && cycle - start < timeout)
      @(negedge clk_core);
    b.check_completions(target, timeout);
  endtask

  task automatic wait_gone(int key, int timeout);
    int start = cycle;
    while ((b.live.exists(key) || b.reserved.exists(key)) && cycle - start < timeout)
      @(negedge clk_core);
    b.check_gone(key, timeout);
  endtask

  // initial credits on every port and STATUS set
  task automatic wait_core_up();
    logic [63:0] value;
    int start = cycle;
    bit up;
    do begin
      @(negedge clk_core);
      up = 1'b1;
      for (int p = 0; p < 4; p++)
        if (!b.first_credit[p] || b.initial_run[p] != 0)
          up = 1'b0;
    end while (!up && cycle - start < 3000);
    if (!up)
      b.fail("initial credits missing");
    for (int tries = 0; tries < 8; tries++) begin
      ring_read(ADDR_STATUS, value);
      if (value == 64'd1)
        break;
      if (value != 64'd0)
        b.fail($sformatf("STATUS reads %h", value));
      if (tries == 7)
        b.fail("STATUS bit 0 stays 0 after the sweep");
    end
  endtask

  bit block_up = 1'b0;

  // both resets fall before the first clock edge, so the synchronizers clear at once
  task automatic start_block();
    block_up = 1'b1;
    #0.1;
    fork
      begin
        core_reset_assert();
        #(2.0 * core_half * 100);
        rst_core_n = 1'b1;
      end
      ring_reset_pulse(10.0 * RING_RESET_MIN);
    join
    // the sweep lasts 256 core cycles, about 22 ring cycles, so both reads answer before it ends
    ring_wait_ready();
    ring_expect(1'b0, ADDR_STATUS, '0, STATUS_OK, 64'd0, 1'b1);
    ring_expect(1'b0, ADDR_CTRL, '0, STATUS_CORE_RESET, '0, 1'b0);
    wait_core_up();
  endtask

  // run 1: sustained concatenate traffic, four shards on four ports with offset sample streams

  task automatic test_workload();
    table_config t = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    int start_cycle;
    int start_count;
    real rate;

    start_block();
    load_table(10, t);
    b.traffic_table = 10;
    b.traffic_values = VALUES_NORMAL;
    b.traffic_depth = 16;
    b.traffic = TRAFFIC_WORKLOAD;
    wait_completions(200, 4000);
    start_cycle = cycle;
    start_count = b.completions;
    wait_completions(start_count + 1600, 8000);
    rate = real'(cycle - start_cycle) / real'(b.completions - start_count);
    b.traffic = TRAFFIC_OFF;
    $display("FIGURE cycles_per_embedding %0.3f", rate);
    b.note($sformatf("%0d embeddings in %0d cycles", b.completions - start_count, cycle - start_cycle));
    drain(2000);
    check_counters();
  endtask

  // run 2: uncontended latency, from the edge that samples the last contribution to tx valid

  // The pipeline has no stage that depends on the slice, port or context, so every
  // uncontended case gives one figure. A case is compared only when its egress port last
  // carried the same slice, because a change of slice there may cost a cycle.
  int settled_latency = -1;

  task automatic latency_case(int table_id, int slice, int port, int split, int allowance, output int latency);
    int sample = b.free_sample(table_id, slice);
    int key = b.key_of(table_id, sample);
    int others;
    bit same_slice = b.last_slice[slice % 2] == slice;
    b.make_contributions(b.loaded[table_id], VALUES_NORMAL);
    b.reserve(table_id, sample, 1'b0);
    for (int i = 0; i < split; i++)
      b.queue_flit(port, table_id, sample, b.made[i]);
    wait_cycles(40);
    others = b.live_on_slice(slice) - ((split > 0) ? 1 : 0);
    for (int i = split; i < b.made.size(); i++)
      b.queue_flit(port, table_id, sample, b.made[i]);
    wait_gone(key, 400);
    latency = 999;
    if (b.latency_of.exists(key))
      latency = b.latency_of[key];
    if (latency > LATENCY_MAX + allowance) begin
      b.fail($sformatf("latency %0d cycles on table %0d slice %0d port %0d, limit %0d", latency, table_id, slice, port,
                       LATENCY_MAX + allowance));
    end else if (allowance == 0) begin
      if (latency > LATENCY_PIPELINE)
        b.fail($sformatf("latency %0d cycles on table %0d slice %0d port %0d, the pipeline takes %0d", latency,
                         table_id, slice, port, LATENCY_PIPELINE));
      else if (same_slice && settled_latency < 0)
        settled_latency = latency;
      else if (same_slice && latency != settled_latency)
        b.fail($sformatf("latency %0d cycles on table %0d slice %0d port %0d with %0d other embeddings open, %0d before",
                         latency, table_id, slice, port, others, settled_latency));
    end
  endtask

  task automatic test_latency();
    int worst = 0;
    int latency;
    table_config pair_sum = b.new_table(1'b0, 1, '{0, 0}, '{1});
    table_config wide_concat = b.new_table(1'b1, 8, '{0, 1, 2, 3, 4, 5, 6, 7}, '{1});
    table_config single = b.new_table(1'b0, 1, '{0}, '{1});
    table_config chain = b.new_table(1'b0, 1, '{0, 0, 0, 0}, '{1});
    table_config wide_sum = b.new_table(1'b0, 8, '{0, 0}, '{8});
    flit_t held[$];
    int sample;
    logic [63:0] value;

    start_block();
    load_table(30, pair_sum);
    load_table(31, wide_concat);
    load_table(32, single);
    load_table(33, chain);
    load_table(34, wide_sum);

    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < 4; port++) begin
        latency_case(30, slice, port, 1, 0, latency);
        worst = (latency > worst) ? latency : worst;
      end
      latency_case(31, slice, slice, 7, 0, latency);
      worst = (latency > worst) ? latency : worst;
      latency_case(32, slice, 3 - slice, 0, 0, latency);
      worst = (latency > worst) ? latency : worst;
      latency_case(34, slice, slice, 8, 0, latency);
      worst = (latency > worst) ? latency : worst;
    end

    // Every context of every slice once, each embedding alone: the contexts below the one
    // measured hold open embeddings, so the next allocation takes the lowest free context.
    for (int slice = 0; slice < 4; slice++) begin
      held.delete();
      for (int depth = 0; depth < CONTEXT_LIMIT; depth++) begin
        latency_case(32, slice, depth % 4, 0, 0, latency);
        worst = (latency > worst) ? latency : worst;
        if (depth == CONTEXT_LIMIT - 1)
          break;
        sample = b.free_sample(30, slice);
        b.make_contributions(pair_sum, VALUES_NORMAL);
        b.reserve(30, sample, 1'b0);
        b.queue_flit(depth % 4, 30, sample, b.made[0]);
        held.push_back(b.flit_of(30, sample, b.made[1]));
      end
      ring_read(ADDR_OCCUPANCY + slice, value);
      if (value !== 64'(CONTEXT_LIMIT - 1))
        b.fail($sformatf("OCCUPANCY%0d reads %0d with %0d embeddings open", slice, value, CONTEXT_LIMIT - 1));
      foreach (held[i])
        b.port_queue[i % 4].push_back(held[i]);
      drain(1000);
    end
    $display("FIGURE latency_cycles %0d", worst);
    b.note($sformatf("%0d cycles when the egress port last carried the same slice", settled_latency));

    // each contribution to the same position still in the adder adds three cycles
    for (int slice = 0; slice < 4; slice++) begin
      latency_case(33, slice, slice, 2, 3, latency);
      b.note($sformatf("two dependent adds: %0d cycles", latency));
      latency_case(33, slice, slice, 1, 6, latency);
      b.note($sformatf("three dependent adds: %0d cycles", latency));
    end
    drain(500);
    check_counters();
  endtask

  // run 3: sum mode with back-to-back repeat hits

  task automatic test_sum_lockstep();
    table_config early_rows = b.new_table(1'b0, 2, '{0, 0, 0, 0}, '{2});
    table_config lockstep_table = b.new_table(1'b0, 8, '{0, 0, 0, 0}, '{8});
    table_config overtaken = b.new_table(1'b0, 2, '{0, 0}, '{2, 1});
    table_config pairs = b.new_table(1'b0, 2, '{0, 0}, '{2});
    table_config row_zero = b.new_table(1'b0, 1, '{0, 0, 0, 0}, '{1});
    table_config wide = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    int sample;
    int other;
    int port;
    int start_cycle;
    int start_count;
    int count;
    real rate;
    logic [63:0] value;
    contribution_t held[$];

    start_block();
    load_table(21, early_rows);
    load_table(22, lockstep_table);
    load_table(23, overtaken);
    load_table(24, pairs);
    load_table(25, row_zero);
    load_table(26, wide);

    // two adds to position 0 and then the write to position 1 that completes the count
    for (int i = 0; i < 8; i++) begin
      sample = b.free_sample(23, i % 4);
      b.make_contributions(overtaken, VALUES_NORMAL);
      b.reserve(23, sample, 1'b0);
      b.queue_flit(i % 4, 23, sample, b.made[b.find_made(0, 0)]);
      b.queue_flit(i % 4, 23, sample, b.made[b.find_made(1, 0)]);
      b.queue_flit(i % 4, 23, sample, b.made[b.find_made(0, 1)]);
      wait_gone(b.key_of(23, sample), 400);
    end

    // Adds of one embedding read bank 0 around the readout's first read of another embedding
    // of the same slice, one cycle later each time.
    for (int offset = 0; offset < 16; offset++) begin
      sample = b.free_sample(24, offset % 4);
      other = b.free_sample(25, offset % 4);
      b.make_contributions(row_zero, VALUES_NORMAL);
      b.reserve(25, other, 1'b0);
      held = b.made;
      b.queue_flit(1, 25, other, held[0]);
      b.make_contributions(pairs, VALUES_NORMAL);
      b.reserve(24, sample, 1'b0);
      for (int k = 0; k < 3; k++)
        b.queue_flit(0, 24, sample, b.made[k]);
      wait_cycles(40);
      b.queue_flit(0, 24, sample, b.made[3]);
      wait_cycles(offset);
      for (int k = 1; k < 4; k++)
        b.queue_flit(1, 25, other, held[k]);
      wait_gone(b.key_of(24, sample), 400);
      wait_gone(b.key_of(25, other), 400);
    end

    // the second flit of a new embedding follows the one that allocates its context
    for (int i = 0; i < 4; i++) begin
      sample = b.free_sample(26, i);
      b.make_contributions(wide, VALUES_NORMAL);
      b.reserve(26, sample, 1'b0);
      b.queue_flit(i, 26, sample, b.made[0]);
      b.queue_flit(i, 26, sample, b.made[1]);
      wait_cycles(30);
      ring_read(ADDR_OCCUPANCY + i, value);
      if (value !== 64'd1)
        b.fail($sformatf("OCCUPANCY%0d reads %0d with one embedding open", i, value));
      for (int k = 2; k < b.made.size(); k++)
        b.queue_flit((i + k) % 4, 26, sample, b.made[k]);
      wait_gone(b.key_of(26, sample), 400);
    end

    // Row 1 holds three shards when row 0 takes four dependent adds back to back and
    // the last counted flit goes to row 1: completion must wait for row 0's chain.
    for (int i = 0; i < 16; i++) begin
      sample = b.free_sample(21, i % 4);
      port = (i / 4) % 4;
      b.make_contributions(early_rows, VALUES_NORMAL);
      b.reserve(21, sample, 1'b0);
      for (int s = 0; s < 3; s++)
        b.queue_flit(port, 21, sample, b.made[b.find_made(s, 1)]);
      wait_cycles(30);
      for (int s = 0; s < 4; s++)
        b.queue_flit(i < 8 ? port : s, 21, sample, b.made[b.find_made(s, 0)]);
      b.queue_flit(port, 21, sample, b.made[b.find_made(3, 1)]);
      wait_gone(b.key_of(21, sample), 400);
    end

    // four shards in lockstep, granule by granule
    b.traffic_table = 22;
    b.traffic_values = VALUES_NORMAL;
    b.traffic_depth = 16;
    b.lockstep = 1'b1;
    b.traffic = TRAFFIC_LOCKSTEP;
    wait_completions(b.completions + 20, 4000);
    start_cycle = cycle;
    start_count = b.completions;
    wait_completions(start_count + 100, 20000);
    count = b.completions - start_count;
    rate = real'(cycle - start_cycle) / real'(count);
    $display("RATE sum_lockstep cycles_per_embedding %0.2f granules_per_cycle %0.2f", rate, 32.0 / rate);
    drain(4000);
    check_counters();
  endtask

  // run 4: uniformly random slice targets on all four ports

  task automatic scatter_rate(int table_id, int warm, int window, output real rate);
    int start_cycle;
    int start_sent;
    b.traffic_table = table_id;
    b.traffic_values = VALUES_NORMAL;
    b.traffic_depth = 16;
    b.traffic = TRAFFIC_SCATTER;
    wait_cycles(warm);
    start_cycle = cycle;
    start_sent = b.sent_flits[0] + b.sent_flits[1] + b.sent_flits[2] + b.sent_flits[3];
    wait_cycles(window);
    rate = real'(b.sent_flits[0] + b.sent_flits[1] + b.sent_flits[2] + b.sent_flits[3] - start_sent) /
           real'(cycle - start_cycle);
    b.note($sformatf("cycles without a credit %0d %0d %0d %0d, without a flit %0d %0d %0d %0d", b.blocked_cycles[0],
                     b.blocked_cycles[1], b.blocked_cycles[2], b.blocked_cycles[3], b.starved_cycles[0],
                     b.starved_cycles[1], b.starved_cycles[2], b.starved_cycles[3]));
    drain(2000);
  endtask

  // Sum traffic with two contributions a position keeps egress at half load, so the rate
  // shows the crossbar alone; concatenate traffic at this rate saturates both egress ports.
  task automatic test_random_targets();
    table_config pairs = b.new_table(1'b0, 8, '{0, 0}, '{8});
    table_config wide = b.new_table(1'b1, 8, '{0, 1, 2, 3, 4, 5, 6, 7}, '{1});
    real rate;

    start_block();
    load_table(12, pairs);
    load_table(13, wide);
    scatter_rate(12, 400, 2000, rate);
    $display("RATE random_targets granules_per_cycle %0.3f", rate);
    if (rate < 3.5)
      b.fail($sformatf("random-target traffic accepted %0.3f granules a cycle, at least 3.5 expected", rate));
    scatter_rate(13, 400, 1500, rate);
    $display("RATE random_targets_concatenate granules_per_cycle %0.3f", rate);
    check_counters();
  endtask

  // run 5: random egress ready, then one egress port held while the other flows

  task automatic test_egress_stall();
    table_config wide = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config pairs = b.new_table(1'b0, 4, '{0, 0}, '{4});
    int start_cycle;
    int start_flits;
    real rate;
    int samples[2];
    flit_t last[2];

    start_block();
    load_table(14, wide);
    load_table(15, pairs);
    b.mix_tables = '{14, 15};
    b.traffic_ports = PORTS_RANDOM;
    b.traffic_values = VALUES_NORMAL;
    b.traffic_depth = 12;
    b.traffic_slices = 4'hF;
    b.ready_percent[0] = 55;
    b.ready_percent[1] = 70;
    b.traffic = TRAFFIC_MIXED;
    wait_cycles(1500);

    b.ready_percent[1] = 100;
    b.ready_hold[0] = 1'b1;
    wait_cycles(400);
    start_cycle = cycle;
    start_flits = b.egress_flits[1];
    wait_cycles(1500);
    rate = real'(b.egress_flits[1] - start_flits) / real'(cycle - start_cycle);
    b.note($sformatf("tx1 carries %0.3f flits a cycle while tx0 is held", rate));
    if (rate < 0.5)
      b.fail($sformatf("tx1 carries %0.3f flits a cycle while tx0 is held", rate));
    if (b.planned[0] != CONTEXT_LIMIT || b.planned[2] != CONTEXT_LIMIT)
      b.note($sformatf("slices 0 and 2 hold %0d and %0d embeddings", b.planned[0], b.planned[2]));

    b.ready_hold[0] = 1'b0;
    b.ready_percent[0] = 40;
    b.ready_percent[1] = 40;
    wait_cycles(800);
    b.release_ports();
    drain(4000);

    // slices 0 and 2 complete four-flit embeddings in the same cycle, tx0_ready toggling
    b.ready_percent[0] = 50;
    for (int i = 0; i < 10; i++) begin
      for (int s = 0; s < 2; s++) begin
        samples[s] = b.free_sample(14, 2 * s);
        b.make_contributions(wide, VALUES_NORMAL);
        b.reserve(14, samples[s], 1'b0);
        for (int k = 0; k < 7; k++)
          b.queue_flit(2 * s + k % 2, 14, samples[s], b.made[k]);
        last[s] = b.flit_of(14, samples[s], b.made[7]);
      end
      wait_cycles(40);
      b.port_queue[0].push_back(last[0]);
      b.port_queue[3].push_back(last[1]);
      wait_gone(b.key_of(14, samples[0]), 400);
      wait_gone(b.key_of(14, samples[1]), 400);
    end
    b.release_ports();
    check_counters();
  endtask

  // The two slices of an egress port share it while it takes a flit every other cycle, so
  // completions queue in both while new embeddings keep arriving. Every completed embedding
  // must still leave within COMPLETION_WAIT_MAX cycles of its last contribution. Slices 0
  // and 2 are loaded first, then slices 1 and 3.
  task automatic test_completion_wait();
    table_config wide = b.new_table(1'b1, 8, '{0, 1, 2, 3, 4, 5, 6, 7}, '{1});
    table_config pair = b.new_table(1'b0, 2, '{0, 1}, '{1});
    int choices[$];
    int slice;
    int table_id;
    int start_cycle;
    int start_count;
    int samples[32];
    flit_t closing[32];

    start_block();
    load_table(150, wide);
    load_table(151, pair);
    b.ready_alternate = '{1'b1, 1'b1};
    b.wait_limit = COMPLETION_WAIT_MAX;
    for (int port = 0; port < 2; port++) begin
      b.wait_longest = 0;
      start_cycle = cycle;
      start_count = b.completions;
      while (cycle - start_cycle < 8000) begin
        if (b.queued_total() < 25) begin
          choices.delete();
          for (int s = port; s < 4; s += 2)
            if (b.planned[s] < 30)
              choices.push_back(s);
          if (choices.size() != 0) begin
            slice = choices[$urandom_range(0, choices.size() - 1)];
            table_id = 150 + $urandom_range(0, 1);
            b.send_embedding(table_id, b.free_sample(table_id, slice), PORTS_RANDOM, VALUES_NORMAL, 1'b1, -1);
          end
        end
        @(negedge clk_core);
      end
      drain(4000);
      b.note($sformatf("slices %0d and %0d: %0d embeddings, the longest wait from the last contribution to the last egress flit %0d cycles",
                       port, port + 2, b.completions - start_count, b.wait_longest));
    end
    b.wait_limit = 0;
    b.ready_alternate = '{1'b0, 1'b0};

    // A drained context numbered below the one released last waits until the pick wraps.
    // Slice 3 opens 32 embeddings on contexts 0 to 31 with tx1 held. Those on 24 to 31
    // complete and fill the readout and its queue, so that the last of them wait, and then
    // the one on 23 completes and waits too. tx1 is let go, and the rest complete once
    // every completed one has left.
    b.ready_hold[1] = 1'b1;
    for (int k = 0; k < 32; k++) begin
      samples[k] = b.free_sample(150, 3);
      b.make_contributions(wide, VALUES_NORMAL);
      b.reserve(150, samples[k], 1'b0);
      for (int m = 0; m < 7; m++)
        b.queue_flit(0, 150, samples[k], b.made[m]);
      closing[k] = b.flit_of(150, samples[k], b.made[7]);
    end
    wait_cycles(400);
    for (int k = 24; k < 32; k++)
      b.port_queue[0].push_back(closing[k]);
    wait_cycles(200);
    b.port_queue[0].push_back(closing[23]);
    wait_cycles(200);
    b.ready_hold[1] = 1'b0;
    wait_cycles(200);
    for (int k = 0; k < 23; k++)
      b.port_queue[0].push_back(closing[k]);
    drain(4000);
    b.release_ports();
    check_counters();
  endtask

  // run 6: malformed flits, duplicates, closed contexts, the age limit and a credit overrun

  task automatic send_directed_malformed();
    int port;
    int bad_tables[$] = '{250, 54, 55, 56, 57, 58};
    flit_t f;
    f.overrun = 1'b0;
    for (int i = 0; i < 24; i++) begin
      port = i % 4;
      for (int w = 0; w < 16; w++)
        f.data[32 * w +: 32] = $urandom;
      case (i % 6)
        0: f.header = make_header(bad_tables[$urandom_range(0, 5)], $urandom_range(0, 65535), 0, 0);
        1: f.header = make_header(50, $urandom_range(0, 65535), $urandom_range(2, 15), 0);
        2: f.header = make_header(50, $urandom_range(0, 65535), $urandom_range(0, 1), $urandom_range(4, 7));
        3: f.header = make_header(53, $urandom_range(0, 65535), 1, $urandom_range(1, 7));
        4: f.header = make_header(bad_tables[i / 6], $urandom_range(0, 65535), 0, 0);
        default: f.header = make_header(53, $urandom_range(0, 65535), 2 + i % 14, 0);
      endcase
      b.port_queue[port].push_back(f);
    end
  endtask

  task automatic test_errors();
    table_config sum4 = b.new_table(1'b0, 4, '{0, 0}, '{4});
    table_config wide = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config deep = b.new_table(1'b0, 2, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, '{2});
    table_config edge_map = b.new_table(1'b1, 8, '{0, 7}, '{7, 1});
    table_config pair = b.new_table(1'b0, 1, '{0, 0}, '{1});
    table_config chain = b.new_table(1'b0, 1, '{0, 0, 0}, '{1});
    table_config broken[5];
    int sample;
    int key;
    int lost_samples[$];
    flit_t late[$];
    int late_port[$];
    flit_t f;
    logic [63:0] value;
    int start;
    int write_cycle;

    start_block();
    load_table(50, sum4);
    load_table(51, wide);
    load_table(52, deep);
    load_table(53, edge_map);
    load_table(59, pair);
    load_table(60, chain);
    for (int i = 0; i < 5; i++) begin
      broken[i] = b.new_table(1'b0, 4, '{0, 0}, '{4});
      case (i)
        0: broken[i].valid = 1'b0;
        1: broken[i].expected = 0;
        2: broken[i].granules = 0;
        3: broken[i].granules = 9;
        default: begin
          broken[i].granules = 15;
          broken[i].shards = 16;
        end
      endcase
      load_table(54 + i, broken[i]);
    end

    // malformed flits among good ones
    b.mix_tables = '{50, 51};
    b.traffic_ports = PORTS_RANDOM;
    b.traffic_values = VALUES_NORMAL;
    b.malformed_percent = 30;
    b.traffic_budget = 150;
    b.traffic = TRAFFIC_MIXED;
    wait_budget();
    b.malformed_percent = 0;
    send_directed_malformed();
    drain(3000);

    // concatenate duplicates: after the original on its own port, and with equal data from another port
    for (int i = 0; i < 8; i++) begin
      sample = b.free_sample(51, i % 4);
      b.make_contributions(wide, VALUES_NORMAL);
      b.reserve(51, sample, 1'b0);
      b.queue_flit(i % 4, 51, sample, b.made[0]);
      f = b.flit_of(51, sample, b.made[0]);
      f.data = ~f.data;
      b.port_queue[i % 4].push_back(f);
      for (int k = 1; k < b.made.size(); k++)
        b.queue_flit(i % 4, 51, sample, b.made[k]);
    end
    for (int i = 0; i < 8; i++) begin
      sample = b.free_sample(51, i % 4);
      b.make_contributions(wide, VALUES_NORMAL);
      b.reserve(51, sample, 1'b0);
      b.queue_flit(i % 4, 51, sample, b.made[3]);
      b.queue_flit((i + 1 + i / 4) % 4, 51, sample, b.made[3]);
      wait_cycles(40);
      for (int k = 0; k < b.made.size(); k++)
        if (k != 3)
          b.queue_flit(i % 4, 51, sample, b.made[k]);
    end
    drain(2000);

    // A completed context stays closed while egress is held and earlier embeddings fill the
    // path, so a late flit of it must be dropped and not open a new context.
    b.ready_hold[1] = 1'b1;
    for (int i = 0; i < 12; i++)
      b.send_embedding(51, b.free_sample(51, 1), PORTS_RANDOM, VALUES_NORMAL, 1'b1, -1);
    wait_cycles(150);
    sample = b.free_sample(51, 1);
    b.send_embedding(51, sample, 2, VALUES_NORMAL, 1'b0, -1);
    f = b.flit_of(51, sample, b.made[5]);
    f.data = ~f.data;
    wait_cycles(40);
    b.port_queue[0].push_back(f);
    sample = b.free_sample(50, 1);
    b.send_embedding(50, sample, 3, VALUES_NORMAL, 1'b0, -1);
    f = b.flit_of(50, sample, b.made[2]);
    wait_cycles(40);
    b.port_queue[3].push_back(f);
    wait_cycles(60);
    b.ready_hold[1] = 1'b0;
    drain(2000);

    // age limit of one tick: the second contribution comes after the error flit of the first,
    // so it opens a context that ages in turn
    write_ctrl(1);
    for (int s = 0; s < 4; s++) begin
      sample = b.free_sample(59, s);
      lost_samples.push_back(sample);
      b.send_embedding(59, sample, PORTS_RANDOM, VALUES_NORMAL, 1'b0, 1);
      late.push_back(b.flit_of(59, sample, b.made[1]));
      late_port.push_back(3 - s);
    end
    drain(2 * 2 * TICK + 500);
    foreach (late[i]) begin
      b.reserve(59, lost_samples[i], 1'b1);
      b.port_queue[late_port[i]].push_back(late[i]);
    end
    drain(2 * 2 * TICK + 500);

    // The last accepted contribution of each lost embedding is an add still in the adder, and
    // the embeddings start five cycles apart, so the ticks meet them in every phase.
    for (int i = 0; i < 48; i++) begin
      sample = b.free_sample(60, i % 2);
      b.make_contributions(chain, VALUES_NORMAL);
      b.reserve(60, sample, 1'b1);
      b.queue_flit(i % 4, 60, sample, b.made[0]);
      b.queue_flit(i % 4, 60, sample, b.made[1]);
      wait_cycles(5);
    end
    drain(2 * 2 * TICK + 500);
    b.mix_tables = '{50, 51};
    b.traffic_slices = 4'b0011;
    b.traffic_budget = 40;
    b.traffic = TRAFFIC_MIXED;
    wait_budget();
    drain(2000);
    b.traffic_slices = 4'hF;

    // a duplicate after its embedding has left opens a new context, which ages
    for (int s = 0; s < 4; s++) begin
      sample = b.free_sample(51, s);
      b.send_embedding(51, sample, PORTS_RANDOM, VALUES_NORMAL, 1'b1, -1);
      f = b.flit_of(51, sample, b.made[2]);
      wait_gone(b.key_of(51, sample), 400);
      b.reserve(51, sample, 1'b1);
      b.port_queue[s].push_back(f);
    end
    drain(2 * 2 * TICK + 500);

    // an embedding counted in flight whose contributions are all lost leaves no trace
    sample = b.free_sample(50, 3);
    b.reserve(50, sample, 1'b1);
    wait_cycles(3 * TICK);
    b.unreserve(50, sample);
    write_ctrl(0);
    check_counters();

    // Thirty-two lost embeddings hold every context of slice 2. The next embedding of that
    // slice is beyond the contract and waits at the slice input, so port 0's buffer fills and
    // stays full: a flit sent then without a credit must be dropped and counted.
    lost_samples.delete();
    for (int i = 0; i < CONTEXT_LIMIT; i++) begin
      sample = b.free_sample(59, 2);
      lost_samples.push_back(sample);
      b.send_embedding(59, sample, PORTS_RANDOM, VALUES_NORMAL, 1'b1, i % 2);
    end
    wait_cycles(300);
    ring_read(ADDR_OCCUPANCY + 2, value);
    if (value !== 64'(CONTEXT_LIMIT))
      b.fail($sformatf("OCCUPANCY2 reads %0d with every context of slice 2 waiting", value));
    sample = b.free_sample(52, 2);
    b.send_embedding(52, sample, 0, VALUES_NORMAL, 1'b1, -1);
    start = cycle;
    while (!(b.credits[0] == 0 && cycle - b.last_credit_cycle[0] > 64) && cycle - start < 3000)
      @(negedge clk_core);
    if (b.credits[0] != 0 || b.port_queue[0].size() == 0)
      b.fail($sformatf("port 0 did not fill behind slice 2 (%0d credits, %0d queued)", b.credits[0],
                     b.port_queue[0].size()));
    for (int i = 0; i < 2; i++) begin
      f = b.port_queue[0][0];
      f.data = {16{32'h7F80_0000}};
      f.overrun = 1'b1;
      b.port_queue[0].push_front(f);
    end
    wait_cycles(60);
    if (cycle - b.last_credit_cycle[0] < 60)
      b.fail("port 0 returned a credit for a flit sent without one");
    write_cycle = cycle;
    foreach (lost_samples[i]) begin
      b.age_earliest[b.key_of(59, lost_samples[i])] = write_cycle;
      b.age_latest[b.key_of(59, lost_samples[i])] = write_cycle + 400 + 2 * TICK;
    end
    write_ctrl(1);
    drain(4000);

    // every pair can be sent again after its error flit, a 33rd loss ages alike, and the
    // slice then carries full traffic
    foreach (lost_samples[i])
      b.send_embedding(59, lost_samples[i], PORTS_RANDOM, VALUES_NORMAL, 1'b1, -1);
    drain(2000);
    b.send_embedding(59, b.free_sample(59, 2), PORTS_RANDOM, VALUES_NORMAL, 1'b1, 0);
    drain(2 * 2 * TICK + 500);
    b.mix_tables = '{51};
    b.traffic_slices = 4'b0100;
    b.traffic_budget = 64;
    b.traffic = TRAFFIC_MIXED;
    wait_budget();
    drain(3000);
    b.traffic_slices = 4'hF;

    // the limit is lowered while contexts age: they go at the next tick
    write_ctrl(200);
    lost_samples.delete();
    for (int s = 0; s < 4; s++) begin
      sample = b.free_sample(50, s);
      lost_samples.push_back(sample);
      b.send_embedding(50, sample, PORTS_RANDOM, VALUES_NORMAL, 1'b1, 0);
    end
    wait_cycles(1500);
    write_cycle = cycle;
    foreach (lost_samples[i]) begin
      b.age_earliest[b.key_of(50, lost_samples[i])] = write_cycle;
      b.age_latest[b.key_of(50, lost_samples[i])] = write_cycle + 400 + 2 * TICK;
    end
    write_ctrl(1);
    drain(2000);

    // Every context of every slice is abandoned once, at a limit of four ticks, so each
    // context's age counts through bit 2 before it expires.
    write_ctrl(4);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < CONTEXT_LIMIT; i++)
        b.send_embedding(59, b.free_sample(59, s), PORTS_RANDOM, VALUES_NORMAL, 1'b1, i % 2);
    drain(6 * TICK + 2000);
    write_ctrl(0);
    check_counters();
    b.note($sformatf("RX_ERR %0d %0d %0d %0d, DROP %0d %0d %0d %0d, AGED %0d %0d %0d %0d", b.model_rx_err[0],
                     b.model_rx_err[1], b.model_rx_err[2], b.model_rx_err[3], b.model_drop[0], b.model_drop[1],
                     b.model_drop[2], b.model_drop[3], b.model_aged[0], b.model_aged[1], b.model_aged[2],
                     b.model_aged[3]));
  endtask

  // run 7: registers, status codes, hops, passing words, and descriptor loads during traffic

  task automatic expect_forward(logic [63:0] header, logic [63:0] payload, logic [63:0] expected_header);
    logic [63:0] words[$];
    int first_cycle;
    words.push_back(header);
    words.push_back(payload);
    ring_words(words, first_cycle);
    repeat (4) @(negedge clk_ring);
    if (ring_packets.size() != 1) begin
      b.fail($sformatf("%0d ring packets after forwarding %h", ring_packets.size(), header));
    end else begin
      if (ring_packets[0].header !== expected_header || ring_packets[0].payload !== payload)
        b.fail($sformatf("forwarded %h %h, expected %h %h", ring_packets[0].header, ring_packets[0].payload,
                       expected_header, payload));
      if (ring_packets[0].cycle != first_cycle + 1)
        b.fail($sformatf("forwarded word left %0d ring cycles after it arrived", ring_packets[0].cycle - first_cycle));
    end
    ring_packets.delete();
  endtask

  task automatic test_ring();
    table_config sum5 = b.new_table(1'b0, 4, '{0, 0}, '{4});
    table_config wide6 = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config variants[3];
    logic [63:0] value;
    logic [63:0] header;
    logic [63:0] expected;
    logic [63:0] words[$];
    logic [63:0] passing[$];
    int passing_cycle;
    int unlisted[$] = '{16'h0003, 16'h0010, 16'h00FF, 16'h0101, 16'h0114, 16'h0124, 16'h0134, 16'h0144, 16'h0150,
                        16'h1200, 16'h2000, 16'h8001, 16'hFFFF};
    int read_only[$] = '{ADDR_ID, ADDR_STATUS, ADDR_RX_ERR, ADDR_RX_ERR + 3, ADDR_DROP + 1, ADDR_AGED + 2,
                         ADDR_OCCUPANCY + 3};
    int first_cycle;
    int status;
    int port;
    int low;
    int request_cycle;

    variants[0] = b.new_table(1'b1, 2, '{0, 1}, '{1});
    variants[1] = b.new_table(1'b0, 8, '{0, 0, 0, 0}, '{8});
    variants[2] = b.new_table(1'b1, 5, '{0, 3}, '{3, 2});
    start_block();

    // reset values and plain accesses
    ring_expect(1'b0, ADDR_ID, '0, STATUS_OK, ID_VALUE, 1'b1);
    ring_expect(1'b0, ADDR_STATUS, '0, STATUS_OK, 64'd1, 1'b1);
    ring_expect(1'b0, ADDR_SCRATCH, '0, STATUS_OK, 64'd0, 1'b1);
    ring_expect(1'b0, ADDR_CTRL, '0, STATUS_OK, 64'd0, 1'b1);
    check_counters();
    repeat (3) begin
      b.model_scratch = {$urandom, $urandom};
      ring_write(ADDR_SCRATCH, b.model_scratch);
      ring_expect(1'b0, ADDR_SCRATCH, '0, STATUS_OK, b.model_scratch, 1'b1);
    end
    ring_write(ADDR_CTRL, 64'hFFFF_FFFF_FFFF_FF5A);
    ring_expect(1'b0, ADDR_CTRL, '0, STATUS_OK, 64'h5A, 1'b1);
    write_ctrl(0);

    // bad addresses change nothing
    ring_expect(1'b0, ADDR_DESC, '0, STATUS_BAD_ADDRESS, '0, 1'b0);
    ring_expect(1'b0, ADDR_DESC + 1, '0, STATUS_BAD_ADDRESS, '0, 1'b0);
    ring_expect(1'b0, ADDR_DESC + 2 * 200 + 1, '0, STATUS_BAD_ADDRESS, '0, 1'b0);
    foreach (read_only[i])
      ring_expect(1'b1, read_only[i], {$urandom, $urandom}, STATUS_BAD_ADDRESS, '0, 1'b0);
    foreach (unlisted[i]) begin
      ring_expect(1'b0, unlisted[i], '0, STATUS_BAD_ADDRESS, '0, 1'b0);
      ring_expect(1'b1, unlisted[i], {$urandom, $urandom}, STATUS_BAD_ADDRESS, '0, 1'b0);
    end
    ring_expect(1'b0, ADDR_ID, '0, STATUS_OK, ID_VALUE, 1'b1);
    ring_expect(1'b0, ADDR_SCRATCH, '0, STATUS_OK, b.model_scratch, 1'b1);
    ring_expect(1'b0, ADDR_CTRL, '0, STATUS_OK, 64'd0, 1'b1);
    check_counters();

    // requests for other nodes and responses pass through
    foreach (variants[i]) begin
      for (int hops = 1; hops < 64; hops = hops * 3 + 1) begin
        header = request_header(i % 2, $urandom_range(0, 65535), hops);
        header[51:16] = {$urandom, 4'($urandom)};
        expected = header;
        expected[61:56] = 6'(hops - 1);
        expect_forward(header, {$urandom, $urandom}, expected);
      end
      header = {$urandom, $urandom};
      header[63] = 1'b1;
      expect_forward(header, {$urandom, $urandom}, header);
    end

    // words that arrive while the node holds a core access leave unchanged and unanswered
    words.delete();
    words.push_back(request_header(1'b0, ADDR_RX_ERR + 2, 0));
    words.push_back(64'd0);
    header = {$urandom, $urandom};
    header[63] = 1'b1;
    words.push_back(header);
    words.push_back({$urandom, $urandom});
    words.push_back(request_header(1'b0, ADDR_ID, 0));
    words.push_back({$urandom, $urandom});
    ring_words(words, first_cycle);
    repeat (60) begin
      if (ring_packets.size() >= 3)
        break;
      @(negedge clk_ring);
    end
    if (ring_packets.size() != 3) begin
      b.fail($sformatf("%0d ring packets around a held access, 3 expected", ring_packets.size()));
    end else begin
      if (ring_packets[0].header !== words[2] || ring_packets[0].payload !== words[3] ||
          ring_packets[0].cycle != first_cycle + 3)
        b.fail($sformatf("passing response came out as %h %h at +%0d", ring_packets[0].header,
                       ring_packets[0].payload, ring_packets[0].cycle - first_cycle));
      if (ring_packets[1].header !== words[4] || ring_packets[1].payload !== words[5] ||
          ring_packets[1].cycle != first_cycle + 5)
        b.fail($sformatf("request arriving during a held access came out as %h %h at +%0d",
                       ring_packets[1].header, ring_packets[1].payload, ring_packets[1].cycle - first_cycle));
      expected = words[0];
      expected[63] = 1'b1;
      if (ring_packets[2].header !== expected || ring_packets[2].payload !== 64'(b.model_rx_err[2]))
        b.fail($sformatf("held access answered %h %h", ring_packets[2].header, ring_packets[2].payload));
    end
    ring_packets.delete();

    // a request header for the node without a payload is dropped unanswered
    words.delete();
    words.push_back(request_header(1'b0, ADDR_ID, 0));
    ring_words(words, first_cycle);
    repeat (12) @(negedge clk_ring);
    if (ring_packets.size() != 0 || ring_partial)
      b.fail("a lone request header was answered or forwarded");
    ring_packets.delete();
    ring_expect(1'b0, ADDR_ID, '0, STATUS_OK, ID_VALUE, 1'b1);

    // a packet passing right behind a request that the node answers by itself
    for (int gap = 0; gap < 3; gap++) begin
      words.delete();
      words.push_back(request_header(1'b0, ADDR_SCRATCH, 0));
      words.push_back(64'd0);
      passing.delete();
      header = {$urandom, $urandom};
      header[63] = 1'b1;
      passing.push_back(header);
      passing.push_back({$urandom, $urandom});
      fork
        ring_words(words, first_cycle);
        begin
          repeat (2 + gap) @(negedge clk_ring);
          ring_words(passing, passing_cycle);
        end
      join
      repeat (12) @(negedge clk_ring);
      expected = request_header(1'b0, ADDR_SCRATCH, 0);
      expected[63] = 1'b1;
      if (ring_packets.size() != 2)
        b.fail($sformatf("%0d packets around a local response with a passing packet %0d cycles behind",
                         ring_packets.size(), gap));
      foreach (ring_packets[i]) begin
        if (ring_packets[i].header === header) begin
          if (ring_packets[i].payload !== passing[1] || ring_packets[i].cycle - passing_cycle < 1 ||
              ring_packets[i].cycle - passing_cycle > 2)
            b.fail($sformatf("passing packet out as %h %h %0d cycles after it arrived", ring_packets[i].header,
                             ring_packets[i].payload, ring_packets[i].cycle - passing_cycle));
        end else if (ring_packets[i].header !== expected || ring_packets[i].payload !== b.model_scratch ||
                     ring_packets[i].cycle != first_cycle + 2) begin
          b.fail($sformatf("local response out as %h %h at +%0d", ring_packets[i].header, ring_packets[i].payload,
                           ring_packets[i].cycle - first_cycle));
        end
      end
      ring_packets.delete();
    end

    // counters read while they count
    load_table(5, sum5);
    load_table(6, wide6);
    b.mix_tables = '{5, 6};
    b.traffic_ports = PORTS_RANDOM;
    b.traffic_values = VALUES_NORMAL;
    b.traffic_depth = 12;
    b.malformed_percent = 60;
    b.traffic = TRAFFIC_MIXED;
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      port = $urandom_range(0, 3);
      request_cycle = cycle;
      ring_read(ADDR_RX_ERR + port, value);
      low = b.rx_err_history[(request_cycle - 64) & 255][port];
      if (value < 64'(low) || value > 64'(b.model_rx_err[port]))
        b.fail($sformatf("RX_ERR%0d read %0d while it counted from %0d to %0d", port, value, low,
                       b.model_rx_err[port]));
    end
    b.malformed_percent = 0;
    drain(2000);

    // Table 9 is loaded again and again while every port carries tables 5 and 6 each cycle,
    // so descriptor writes meet lookups in every phase.
    b.traffic = TRAFFIC_MIXED;
    for (int i = 0; i < 24; i++) begin
      load_table(9, variants[i % 3]);
      if (i % 6 == 5)
        load_table(7 + i % 2 * 4, variants[(i + 1) % 3]);
    end
    drain(2000);
    b.mix_tables = '{9, 11};
    b.traffic_budget = 40;
    b.traffic = TRAFFIC_MIXED;
    wait_budget();
    drain(2000);

    // the core held in reset answers CORE_RESET; ring registers still answer
    core_reset_assert();
    wait_cycles(40);
    ring_expect(1'b0, ADDR_CTRL, '0, STATUS_CORE_RESET, '0, 1'b0);
    ring_expect(1'b1, ADDR_DESC + 2 * 9 + 1, 64'd0, STATUS_CORE_RESET, '0, 1'b0);
    ring_expect(1'b0, ADDR_RX_ERR, '0, STATUS_CORE_RESET, '0, 1'b0);
    ring_expect(1'b1, ADDR_CTRL, 64'd3, STATUS_CORE_RESET, '0, 1'b0);
    ring_expect(1'b0, ADDR_STATUS, '0, STATUS_OK, 64'd0, 1'b1);
    ring_expect(1'b0, ADDR_ID, '0, STATUS_OK, ID_VALUE, 1'b1);
    ring_expect(1'b0, ADDR_SCRATCH, '0, STATUS_OK, b.model_scratch, 1'b1);
    ring_expect(1'b1, ADDR_DESC + 2 * 9, 64'd1, STATUS_OK, '0, 1'b0);
    rst_core_n = 1'b1;
    wait_core_up();
    ring_expect(1'b0, ADDR_CTRL, '0, STATUS_OK, 64'd0, 1'b1);
    check_counters();
  endtask

  // core-register access while resets come and go: CORE_RESET is required while the core is
  // in reset or sweeping for the whole access, OK while it is up for the whole access, and
  // either one otherwise; an OK read must return the value from before any reset.
  localparam realtime CROSSING_MARGIN = 30.0;

  task automatic ring_core_access(input bit write, input int address, input logic [63:0] wdata,
                                  input logic [63:0] ok_data, input bit check_data, output int status);
    realtime start = $realtime;
    int falls = b.core_resets;
    logic [63:0] rdata;
    bit up_throughout;
    bit down_throughout;

    ring_access(write, address, wdata, status, rdata);
    if (status == STATUS_ABANDONED)
      return;
    up_throughout = falls == b.core_resets && b.sweep_end_time >= 0 && b.sweep_end_time + CROSSING_MARGIN <= start;
    down_throughout = (falls != b.core_resets || b.sweep_end_time < 0 || b.sweep_end_time > start) &&
                      b.core_fall_time + CROSSING_MARGIN <= start && b.sweep_end_time < 0;
    if (up_throughout && status != STATUS_OK)
      b.fail($sformatf("core access to %h answered %0d with the core up", address, status));
    if (down_throughout && status != STATUS_CORE_RESET)
      b.fail($sformatf("core access to %h answered %0d while the core was in reset or sweeping", address, status));
    if (status == STATUS_OK && !write && check_data && rdata !== ok_data)
      b.fail($sformatf("core read of %h answered OK with %h, expected %h", address, rdata, ok_data));
  endtask

  // run 8: core reset alone, mid-traffic and mid ring access, at the minimum length

  task automatic after_core_release(int port, int table_id, table_config t);
    int status;
    logic [63:0] value;
    fork
      begin
        while (b.core_release_edge < 0 || b.garbage_flits)
          @(negedge clk_core);
        // the first flit after the sweep finds no descriptor loaded
        b.port_queue[port].push_back('{make_header(250, 7, 0, 0), {16{32'h3F80_0000}}, 1'b0});
      end
      begin
        ring_core_access(1'b0, ADDR_CTRL, '0, '0, 1'b0, status);
        ring_access(1'b0, ADDR_STATUS, '0, status, value);
        if (status != STATUS_OK || (value != 0 && b.sweep_end_time < 0) || value > 1)
          b.fail($sformatf("STATUS reads %h with status %0d during the sweep", value, status));
        // a descriptor acknowledged during or just after the sweep must stay
        do begin
          ring_write(ADDR_DESC + 2 * table_id, t.descriptor() >> 0);
          ring_core_access(1'b1, ADDR_DESC + 2 * table_id + 1, t.descriptor() >> 64, '0, 1'b0, status);
        end while (status == STATUS_CORE_RESET);
        b.loaded[table_id] = t;
      end
    join
  endtask

  task automatic test_core_reset();
    table_config wide = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config pairs = b.new_table(1'b0, 4, '{0, 0}, '{4});
    table_config late = b.new_table(1'b0, 2, '{0, 1}, '{1});
    int duration;
    int offset;
    int port;
    int status;
    int count;
    int start;
    int late_table;
    flit_t junk;

    start_block();
    start = cycle;
    ring_expect(1'b0, ADDR_RX_ERR, '0, STATUS_OK, 64'd0, 1'b1);
    duration = cycle - start;
    b.note($sformatf("a core register read takes %0d core cycles", duration));

    // The reset falls at a later point of a counter read each time, down to the cycles in
    // which the acknowledge crosses back, and the release is checked each time.
    junk.overrun = 1'b0;
    for (int it = 0; it < 20; it++) begin
      port = it % 4;
      for (int i = 0; i < 2 + it % 3; i++) begin
        junk.header = make_header(250, $urandom_range(0, 65535), 0, 0);
        junk.data = {16{$urandom}};
        b.port_queue[port].push_back(junk);
      end
      wait_cycles(40);
      count = b.model_rx_err[port];
      offset = it * (duration + 24) / 19 + $urandom_range(0, 1);
      b.sender_skew = (it % 3 == 0) ? SWEEP_ROWS : (it % 3 == 1) ? 0 : $urandom_range(0, SWEEP_ROWS);
      fork
        ring_core_access(1'b0, ADDR_RX_ERR + port, '0, 64'(count), 1'b1, status);
        begin
          wait_cycles(offset);
          core_phase();
          core_reset_assert();
          b.garbage_flits = 1'b1;
          #(2.0 * core_half * CORE_RESET_MIN);
          rst_core_n = 1'b1;
        end
      join
      late_table = (it % 2) ? 200 : 255;
      after_core_release(port, late_table, late);
      wait_core_up();
      b.sender_skew = 0;
      b.send_embedding(late_table, b.free_sample(late_table, it % 4), PORTS_RANDOM, VALUES_NORMAL, 1'b1, -1);
      drain(400);
    end

    // resets in full traffic, with egress streaming
    for (int it = 0; it < 3; it++) begin
      load_table(70, wide);
      load_table(71, pairs);
      b.mix_tables = '{70, 71};
      b.traffic_ports = PORTS_RANDOM;
      b.traffic_values = VALUES_NORMAL;
      b.traffic_depth = 12;
      b.ready_percent[0] = (it == 2) ? 30 : 100;
      b.ready_percent[1] = (it == 2) ? 30 : (it == 1) ? 60 : 100;
      b.malformed_percent = 20;
      b.traffic = TRAFFIC_MIXED;
      wait_cycles(250 + $urandom_range(0, 50));
      // the last time, the reset falls while an embedding is half sent on an egress port
      if (it == 2)
        while (!b.half_sent())
          @(negedge clk_core);
      core_phase();
      core_reset_assert();
      b.garbage_flits = 1'b1;
      #(2.0 * core_half * CORE_RESET_MIN);
      rst_core_n = 1'b1;
      wait_core_up();
    end
    load_table(70, wide);
    load_table(71, pairs);
    b.mix_tables = '{70, 71};
    b.traffic = TRAFFIC_MIXED;
    wait_cycles(300);
    drain(2000);
    check_counters();
    b.release_ports();

    // descriptors in the last two rows are cleared by the sweep as well
    load_table(254, pairs);
    load_table(255, late);
    core_phase();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_up();
    for (int p = 0; p < 4; p++) begin
      junk.header = make_header(254 + p % 2, $urandom_range(0, 65535), 0, 0);
      junk.data = {16{$urandom}};
      b.port_queue[p].push_back(junk);
    end
    settle_counters();
    check_counters();
  endtask

  // run 9: ring reset alone, swept across a core access, while traffic flows

  task automatic test_ring_reset();
    table_config wide = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config pairs = b.new_table(1'b0, 4, '{0, 0}, '{4});
    int duration;
    int start;
    int status;
    int new_ctrl;
    int ctrl_values[$];
    int kind;
    int steps;
    logic [63:0] value;
    logic [63:0] words[$];
    logic [127:0] descriptor;
    int first_cycle;

    start_block();
    load_table(80, wide);
    load_table(81, pairs);
    load_table(90, wide);
    b.mix_tables = '{80, 81};
    b.traffic_ports = PORTS_RANDOM;
    b.traffic_values = VALUES_NORMAL;
    b.traffic_depth = 8;
    b.malformed_percent = 25;
    b.traffic = TRAFFIC_MIXED;
    wait_cycles(400);
    settle_counters();
    start = cycle;
    write_ctrl(0);
    duration = cycle - start;
    b.note($sformatf("a core register write takes %0d core cycles", duration));

    // Each access goes out in the first ring cycle that the node handles after the previous
    // reset, and the next reset falls one core cycle later into it each time.
    ctrl_values = '{b.model_ctrl};
    steps = duration + 24;
    for (int k = 0; k < steps; k++) begin
      kind = k % 6;
      new_ctrl = 128 + $urandom_range(0, 127);
      descriptor = (k % 2) ? wide.descriptor() : pairs.descriptor();
      fork
        begin
          case (kind)
            0: ring_access(1'b1, ADDR_CTRL, 64'(new_ctrl), status, value);
            1: ring_access(1'b0, ADDR_CTRL, '0, status, value);
            2: ring_access(1'b0, ADDR_RX_ERR + 1, '0, status, value);
            3: ring_access(1'b1, ADDR_DESC + 2 * 90 + 1, descriptor[127:64], status, value);
            4: ring_access(1'b1, ADDR_SCRATCH, {$urandom, $urandom}, status, value);
            default: ring_access(1'b0, ADDR_SCRATCH, '0, status, value);
          endcase
        end
        begin
          @(negedge clk_ring);
          repeat (k) @(posedge clk_core);
          #(core_half * (0.2 + 1.6 * real'($urandom_range(0, 100)) / 100.0));
          ring_reset_pulse(10.0 * RING_RESET_MIN);
        end
      join
      if (status != STATUS_OK && status != STATUS_ABANDONED)
        b.fail($sformatf("status %0d around a ring reset", status));
      if (status == STATUS_OK) begin
        case (kind)
          0: ctrl_values = '{new_ctrl};
          1: begin
            if (!(int'(value) inside {ctrl_values}))
              b.fail($sformatf("CTRL reads %0d after abandoned writes", value));
            ctrl_values = '{int'(value)};
          end
          2: if (value !== 64'(b.model_rx_err[1]))
            b.fail($sformatf("RX_ERR1 read %0d around a ring reset, expected %0d", value, b.model_rx_err[1]));
          5: if (value !== 64'd0)
            b.fail($sformatf("SCRATCH reads %h after a ring reset", value));
          default: ;
        endcase
      end else if (kind == 0) begin
        // an abandoned write may have taken effect, once at most
        ctrl_values.push_back(new_ctrl);
      end
      ring_wait_ready();
    end
    ring_read(ADDR_CTRL, value);
    if (!(int'(value) inside {ctrl_values}))
      b.fail($sformatf("CTRL reads %0d after abandoned writes", value));
    b.model_ctrl = int'(value);
    load_table(90, wide);

    // words before the sixth edge after release are ignored
    ring_reset_pulse(10.0 * RING_RESET_MIN);
    wait (ring_high_edges >= 2);
    words.push_back(request_header(1'b0, ADDR_ID, 0));
    words.push_back(64'd0);
    ring_words(words, first_cycle);
    repeat (20) @(negedge clk_ring);
    if (ring_packets.size() != 0 || ring_partial)
      b.fail("the ring node answered a request that arrived before the sixth edge after reset");
    ring_packets.delete();

    // a ring reset clears DESC_LO, so a lone DESC_HI write stores an invalid descriptor
    descriptor = wide.descriptor();
    ring_write(ADDR_DESC + 2 * 91 + 1, descriptor[127:64]);
    b.loaded[91] = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    b.loaded[91].decode({descriptor[127:64], 64'd0});
    for (int i = 0; i < 8; i++)
      b.port_queue[i % 4].push_back('{make_header(91, i, 0, 0), {16{32'h4000_0000}}, 1'b0});

    // traffic, counters and CTRL lived through every ring reset
    wait_cycles(200);
    b.mix_tables = '{80, 81, 90};
    wait_cycles(300);
    drain(3000);
    ring_expect(1'b0, ADDR_CTRL, '0, STATUS_OK, 64'(b.model_ctrl), 1'b1);
    check_counters();
  endtask

  // run 10: both resets together at their minimum lengths, then full traffic

  task automatic test_both_resets();
    table_config wide = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config pairs = b.new_table(1'b0, 4, '{0, 0}, '{4});
    int status;
    logic [63:0] value;
    realtime core_length;

    start_block();
    for (int it = 0; it < 4; it++) begin
      load_table(10, wide);
      load_table(15, pairs);
      b.mix_tables = '{10, 15};
      b.traffic_ports = PORTS_RANDOM;
      b.traffic_values = VALUES_NORMAL;
      b.traffic_depth = 12;
      b.malformed_percent = 10;
      b.traffic = TRAFFIC_MIXED;
      wait_cycles(300);
      core_length = (it % 2) ? 10.0 * RING_RESET_MIN : 2.0 * core_half * CORE_RESET_MIN;
      fork
        ring_access(1'b1, ADDR_CTRL, 64'd77, status, value);
        begin
          @(negedge clk_ring);
          repeat (it * 13 + 2) @(posedge clk_core);
          core_phase();
          fork
            begin
              core_reset_assert();
              b.garbage_flits = 1'b1;
              #(core_length);
              rst_core_n = 1'b1;
            end
            ring_reset_pulse(10.0 * RING_RESET_MIN);
          join
        end
      join
      ring_wait_ready();
      ring_core_access(1'b0, ADDR_CTRL, '0, 64'd0, 1'b1, status);
      ring_expect(1'b0, ADDR_SCRATCH, '0, STATUS_OK, 64'd0, 1'b1);
      wait_core_up();
      ring_expect(1'b0, ADDR_CTRL, '0, STATUS_OK, 64'd0, 1'b1);
    end

    load_table(10, wide);
    b.traffic_table = 10;
    b.traffic_depth = 16;
    b.traffic = TRAFFIC_WORKLOAD;
    wait_cycles(1000);
    drain(2000);
    check_counters();
  endtask

  // run 11: 32 embeddings of two tables on every slice with egress held

  task automatic test_contract_edge();
    table_config wide = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config pairs = b.new_table(1'b0, 4, '{0, 0}, '{4});
    table_config pair = b.new_table(1'b0, 1, '{0, 0}, '{1});
    flit_t firsts[$];
    flit_t seconds[$];
    int completed;
    int table_id;
    int sample;
    int port;
    logic [63:0] value;

    start_block();
    load_table(40, wide);
    load_table(41, pairs);
    b.ready_hold[0] = 1'b1;
    b.ready_hold[1] = 1'b1;
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < CONTEXT_LIMIT; i++) begin
        table_id = 40 + i % 2;
        sample = b.free_sample(table_id, slice);
        b.make_contributions(b.loaded[table_id], VALUES_NORMAL);
        b.shuffle_made();
        b.reserve(table_id, sample, 1'b0);
        foreach (b.made[k]) begin
          port = $urandom_range(0, 3);
          if (k == b.made.size() - 1) begin
            b.deferred.push_back(b.flit_of(table_id, sample, b.made[k]));
            b.deferred_port.push_back(port);
          end else begin
            b.queue_flit(port, table_id, sample, b.made[k]);
          end
        end
      end
    wait_cycles(400);
    for (int n = 0; n < 4; n++) begin
      ring_read(ADDR_OCCUPANCY + n, value);
      if (value !== 64'(CONTEXT_LIMIT))
        b.fail($sformatf("OCCUPANCY%0d reads %0d with %0d embeddings waiting", n, value, CONTEXT_LIMIT));
    end
    b.send_deferred();
    wait_cycles(400);
    for (int n = 0; n < 4; n++) begin
      ring_read(ADDR_OCCUPANCY + n, value);
      if (value > 64'(CONTEXT_LIMIT))
        b.fail($sformatf("OCCUPANCY%0d reads %0d", n, value));
    end
    b.ready_hold[1] = 1'b0;
    wait_cycles(300);
    b.ready_hold[0] = 1'b0;
    drain(3000);
    check_counters();

    // the same edge with egress merely slow
    b.ready_percent[0] = 20;
    b.ready_percent[1] = 30;
    b.mix_tables = '{40, 41};
    b.traffic_ports = PORTS_RANDOM;
    b.traffic_depth = 16;
    b.traffic = TRAFFIC_MIXED;
    wait_cycles(1500);
    b.release_ports();
    drain(3000);
    check_counters();

    // One embedding more than the contract allows on slice 1, every first flit in ahead of
    // every second one, age limit off: the slice input stops at the first flit that finds no
    // free context, with the flits that would free one behind it. Only a reset recovers.
    load_table(42, pair);
    firsts.delete();
    seconds.delete();
    for (int i = 0; i <= CONTEXT_LIMIT; i++) begin
      sample = b.free_sample(42, 1);
      b.make_contributions(pair, VALUES_NORMAL);
      b.reserve(42, sample, 1'b0);
      firsts.push_back(b.flit_of(42, sample, b.made[0]));
      seconds.push_back(b.flit_of(42, sample, b.made[1]));
    end
    completed = b.slice_completions[1];
    foreach (firsts[i])
      b.port_queue[i % 4].push_back(firsts[i]);
    wait_cycles(150);
    foreach (seconds[i])
      b.port_queue[(i + 1) % 4].push_back(seconds[i]);
    wait_cycles(600);
    ring_read(ADDR_OCCUPANCY + 1, value);
    if (value !== 64'(CONTEXT_LIMIT))
      b.fail($sformatf("OCCUPANCY1 reads %0d beyond the contract", value));
    if (b.slice_completions[1] != completed)
      b.fail("slice 1 completed an embedding with its input stopped beyond the contract");
    core_phase();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_up();
    load_table(40, wide);
    load_table(41, pairs);
    b.traffic_budget = 60;
    b.traffic = TRAFFIC_MIXED;
    wait_budget();
    drain(3000);
    check_counters();
  endtask

  // run 12: FP special values in both modes, odd granule counts and unwritten positions

  task automatic test_fp_special();
    table_config tables[$];
    int ids[$];
    int chains[$];
    int map[$];
    int sample;
    int samples[4];
    flit_t chain_flits[4][16];

    tables.push_back(b.new_table(1'b1, 1, '{0}, '{1}));
    tables.push_back(b.new_table(1'b1, 3, '{0, 2}, '{2, 1}));
    tables.push_back(b.new_table(1'b1, 5, '{0, 4}, '{2, 1}));
    tables.push_back(b.new_table(1'b1, 7, '{0, 3, 6}, '{1, 2, 1}));
    tables.push_back(b.new_table(1'b1, 8, '{1, 6}, '{2, 1}));
    tables.push_back(b.new_table(1'b0, 2, '{0, 0}, '{2}));
    tables.push_back(b.new_table(1'b0, 3, '{0, 0, 0, 0}, '{3}));
    tables.push_back(b.new_table(1'b0, 8, '{0, 0, 4}, '{2, 2, 1}));
    tables.push_back(b.new_table(1'b0, 1, '{0}, '{1}));
    tables.push_back(b.new_table(1'b0, 5, '{0, 0, 1, 2, 2, 2, 3, 4, 4, 4, 4, 0, 1, 3, 4, 0}, '{1}));
    tables.push_back(b.new_table(1'b0, 7, '{0, 0, 5}, '{1, 3, 2}));

    start_block();
    foreach (tables[i]) begin
      load_table(100 + i, tables[i]);
      ids.push_back(100 + i);
    end

    // each table alone first, then all of them mixed with slow egress
    foreach (ids[i]) begin
      for (int n = 0; n < 12; n++)
        b.send_embedding(ids[i], b.free_sample(ids[i], n % 4), PORTS_RANDOM, VALUES_SPECIAL, 1'b1, -1);
      wait_cycles(20);
    end
    drain(3000);

    // carry-out sums on a rounding tie, on every lane of every slice
    for (int n = 0; n < 8; n++)
      b.send_embedding(ids[5], b.free_sample(ids[5], n % 4), PORTS_RANDOM, VALUES_TIE, 1'b1, -1);
    drain(2000);

    // dependent-add chains of several lengths on two positions, every slice at once
    chains = '{2, 3, 5, 8, 12, 16};
    foreach (chains[k]) begin
      map.delete();
      repeat (chains[k]) map.push_back(0);
      load_table(120 + k, b.new_table(1'b0, 2, map, '{2}));
    end
    for (int n = 0; n < 3; n++)
      foreach (chains[k])
        for (int slice = 0; slice < 4; slice++)
          b.send_embedding(120 + k, b.free_sample(120 + k, slice), PORTS_RANDOM, VALUES_NORMAL, 1'b1, -1);
    drain(4000);

    // the same chains with gaps of up to three cycles between flits, so the adder's side
    // queue fills and empties at every depth while the next one arrives
    for (int n = 0; n < 8; n++)
      foreach (chains[k]) begin
        sample = b.free_sample(120 + k, (n + k) % 4);
        b.make_contributions(b.loaded[120 + k], VALUES_NORMAL);
        b.shuffle_made();
        b.reserve(120 + k, sample, 1'b0);
        foreach (b.made[i]) begin
          b.queue_flit($urandom_range(0, 3), 120 + k, sample, b.made[i]);
          wait_cycles($urandom_range(0, n % 4));
        end
      end
    drain(4000);

    // A chain of sixteen into one position on each slice, one port a slice: a burst, a
    // gap, then the rest back to back. The gap is swept so that a contribution meets the
    // side queue's last entry as it issues.
    map.delete();
    repeat (16) map.push_back(0);
    load_table(126, b.new_table(1'b0, 1, map, '{1}));
    for (int burst = 3; burst <= 8; burst++)
      for (int gap = 1; gap <= 8; gap++) begin
        for (int slice = 0; slice < 4; slice++) begin
          samples[slice] = b.free_sample(126, slice);
          b.make_contributions(b.loaded[126], VALUES_NORMAL);
          b.reserve(126, samples[slice], 1'b0);
          foreach (b.made[i])
            chain_flits[slice][i] = b.flit_of(126, samples[slice], b.made[i]);
        end
        for (int i = 0; i < 16; i++) begin
          for (int slice = 0; slice < 4; slice++)
            b.port_queue[slice].push_back(chain_flits[slice][i]);
          wait_cycles(i == burst - 1 ? gap + 1 : 1);
        end
        drain(1000);
      end

    b.mix_tables = ids;
    b.traffic_ports = PORTS_RANDOM;
    b.traffic_values = VALUES_SPECIAL;
    b.traffic_depth = 10;
    b.ready_percent[0] = 60;
    b.ready_percent[1] = 60;
    // the senders leave gaps as well
    for (int p = 0; p < 4; p++)
      b.send_percent[p] = 70;
    b.traffic_budget = 300;
    b.traffic = TRAFFIC_MIXED;
    wait_budget();
    b.release_ports();
    drain(3000);
    check_counters();
  endtask

  // run 12, second part: sums that the alignment of the smaller operand decides

  // The sticky sums have no carry-out and round up on the lowest sticky bit alone. In the
  // far sums the larger operand is sent first on one port, so it is the stored operand and
  // the incoming one lies 32 to 40 exponents below it. Every lane of every slice sees both.
  task automatic test_fp_align();
    table_config pairs = b.new_table(1'b0, 2, '{0, 0}, '{2});

    if (!block_up)
      start_block();
    load_table(130, pairs);
    for (int n = 0; n < 8; n++)
      b.send_embedding(130, b.free_sample(130, n % 4), PORTS_RANDOM, VALUES_STICKY, 1'b1, -1);
    drain(2000);
    for (int n = 0; n < 8; n++)
      b.send_embedding(130, b.free_sample(130, n % 4), n % 4, VALUES_FAR, 1'b0, -1);
    drain(2000);
    check_counters();
  endtask

  // run 6, second part: RX_ERR0 counts a long stream of malformed flits on port 0

  // The stream carries the counter past bit 12, and it is read with that bit set and again
  // at the end, so every carry below bit 13 is seen at the ring.
  localparam int RX_COUNT_FLITS = 4160;

  task automatic test_rx_count();
    int start;
    int sent;

    if (!block_up)
      start_block();
    b.mix_tables.delete();
    b.traffic = TRAFFIC_OFF;
    start = b.model_rx_err[0];
    sent = 0;
    while (sent < RX_COUNT_FLITS) begin
      while (b.port_queue[0].size() < 16 && sent < RX_COUNT_FLITS) begin
        b.send_malformed(0, 0);
        sent++;
        if (sent == 4096 + 32) begin
          settle_counters();
          check_counters();
        end
      end
      @(negedge clk_core);
    end
    settle_counters();
    check_counters();
    b.note($sformatf("RX_ERR0 went from %0d to %0d", start, b.model_rx_err[0]));
  endtask

  // run 7, second part: descriptor writes while every port receives a flit each cycle

  // At this rate a flit that meets a descriptor write waits in the receive buffer, and the
  // flits behind it follow through the buffer's queue until the next gap. Writes to an unused
  // table then meet that queue at many fill levels and pointer values.
  task automatic test_lookup_queue();
    table_config t = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config spare = b.new_table(1'b0, 4, '{0, 0}, '{4});
    int start_count;

    if (!block_up)
      start_block();
    load_table(16, t);
    b.traffic_table = 16;
    b.traffic_values = VALUES_NORMAL;
    b.traffic_depth = 16;
    b.traffic_budget = -1;
    b.traffic = TRAFFIC_WORKLOAD;
    wait_completions(b.completions + 40, 2000);
    start_count = b.completions;
    for (int i = 0; i < 16; i++) begin
      spare.expected = 1 + i % 8;
      load_table(17, spare);
    end
    if (b.completions - start_count < 100)
      b.fail($sformatf("only %0d embeddings left during the descriptor writes", b.completions - start_count));
    b.note($sformatf("%0d embeddings left during 16 descriptor writes", b.completions - start_count));
    b.traffic = TRAFFIC_OFF;
    drain(2000);
    check_counters();
  endtask

  // a short run for the four-state and random-start checks

  task automatic test_smoke();
    table_config wide = b.new_table(1'b1, 8, '{0, 2, 4, 6}, '{2});
    table_config pairs = b.new_table(1'b0, 4, '{0, 0}, '{4});
    start_block();
    load_table(10, wide);
    load_table(15, pairs);
    b.mix_tables = '{10, 15};
    b.traffic_ports = PORTS_RANDOM;
    b.traffic_budget = 40;
    b.malformed_percent = 10;
    b.traffic = TRAFFIC_MIXED;
    wait_budget();
    drain(2000);
    check_counters();
  endtask

  // age limit: a lost contribution whose context goes at the tick of a chosen phase

  // One contribution of a two-flit embedding, sampled at the given edge. Its context is
  // abandoned at the tick that finds its age at the limit, and the error flit must reach
  // the pins at the edge that follows from the tick's phase, to the cycle.
  task automatic lost_at(int table_id, int slice, int port, int sample_edge, int limit, output int key);
    int sample = b.free_sample(table_id, slice);
    key = b.key_of(table_id, sample);
    if (sample_edge <= cycle + 1)
      b.fail($sformatf("edge %0d is too close to schedule a flit", sample_edge));
    b.make_contributions(b.loaded[table_id], VALUES_NORMAL);
    b.reserve(table_id, sample, 1'b1);
    b.timed_flits[port].push_back(b.flit_of(table_id, sample, b.made[0]));
    b.timed_edges[port].push_back(sample_edge);
    b.age_expire[key] = b.tick_after(sample_edge + DECISION_EDGES) + limit * TICK;
  endtask

  // A decision one edge before a tick is counted by that tick, so its context goes
  // TICK x limit + 1 cycles later. A decision in the tick's own cycle clears the age
  // instead, and its context goes TICK x (limit + 1) cycles later. Each slice and each
  // port gets both ends.
  task automatic window_ends(int table_id, int tick, int limit);
    int key;
    for (int slice = 0; slice < 4; slice++)
      lost_at(table_id, slice, slice, tick - 1 - DECISION_EDGES, limit, key);
    for (int slice = 0; slice < 4; slice++)
      lost_at(table_id, slice, (slice + 1) % 4, tick - DECISION_EDGES, limit, key);
  endtask

  // run 4, second part: both ends of the abandonment window at the smallest limit and a
  // larger one
  task automatic test_age_window();
    table_config pair = b.new_table(1'b0, 1, '{0, 0}, '{1});
    int limits[$] = '{1, 5};
    int tick;

    if (!block_up)
      start_block();
    load_table(140, pair);
    foreach (limits[i]) begin
      write_ctrl(limits[i]);
      tick = b.tick_after(cycle + 2 * DECISION_EDGES);
      window_ends(140, tick, limits[i]);
      drain((limits[i] + 2) * TICK);
      b.note($sformatf("limit %0d: decisions at edges %0d and %0d, against the tick at %0d", limits[i],
                       tick - 1, tick, tick));
    end
    write_ctrl(0);
    check_counters();
  endtask

  // run 8, second part: the tick's phase after a core reset

  // The reset falls while the tick counters stand near 900, with both upper bits set, so
  // every counter bit must clear for the first tick to come a whole period after the
  // release. Both ends of the window are then met at that first tick on every slice.
  task automatic test_tick_phase();
    table_config pair = b.new_table(1'b0, 1, '{0, 0}, '{1});
    int tick;

    if (!block_up)
      start_block();
    while (((cycle - b.core_release_edge) % TICK) != 880)
      @(negedge clk_core);
    core_phase();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_up();
    load_table(141, pair);
    write_ctrl(1);
    tick = b.core_release_edge + TICK_RELEASE;
    if (b.tick_after(cycle + 2 * DECISION_EDGES) != tick)
      b.fail("the first tick after the reset has passed before the flits could be sent");
    window_ends(141, tick, 1);
    drain(3 * TICK);
    write_ctrl(0);
    check_counters();
  endtask

  // run 5, second part: CTRL written while contexts age

  // A raised limit holds contexts that the old one would have abandoned, a lowered one
  // takes contexts already past it at the next tick, and 0 holds every context until a
  // limit is written again, when those past it go at the next tick. Each write lands well
  // inside a tick period.
  task automatic ctrl_between_ticks(int limit);
    int next_tick = b.tick_after(cycle);
    write_ctrl(limit);
    if (cycle >= next_tick)
      b.fail($sformatf("the CTRL write of %0d met the tick at cycle %0d", limit, next_tick));
  endtask

  task automatic ctrl_case(int table_id, int first_limit, int ticks_before, int second_limit, int third_limit,
                           int expire_ticks);
    int tick;
    int key;

    write_ctrl(first_limit);
    tick = b.tick_after(cycle + 2 * DECISION_EDGES);
    for (int slice = 0; slice < 4; slice++) begin
      lost_at(table_id, slice, slice, tick - 1 - DECISION_EDGES, first_limit, key);
      b.age_expire[key] = tick + expire_ticks * TICK;
    end
    while (cycle < tick + ticks_before * TICK + 100)
      @(negedge clk_core);
    ctrl_between_ticks(second_limit);
    if (third_limit >= 0) begin
      while (cycle < tick + (ticks_before + 2) * TICK + 100)
        @(negedge clk_core);
      ctrl_between_ticks(third_limit);
    end
    drain((expire_ticks + 2) * TICK);
  endtask

  task automatic test_age_ctrl();
    table_config pair = b.new_table(1'b0, 1, '{0, 0}, '{1});

    if (!block_up)
      start_block();
    load_table(142, pair);
    // raised from 1 to 3 after the first tick: the age reaches 3 at the fourth
    ctrl_case(142, 1, 0, 3, -1, 3);
    // lowered from 6 to 2 with every age at 3: gone at the next tick
    ctrl_case(142, 6, 2, 2, -1, 3);
    // limit 2, off before the second tick and 2 again two ticks later
    ctrl_case(142, 2, 0, 0, 2, 3);
    write_ctrl(0);
    check_counters();
  endtask

  // ring register ID: the layout's revision in bits 7:0, read-only

  task automatic test_id();
    logic [63:0] value;

    if (!block_up)
      start_block();
    ring_read(ADDR_ID, value);
    if (value[7:0] !== ID_VALUE[7:0])
      b.fail($sformatf("ID reads revision %h, expected %h", value[7:0], ID_VALUE[7:0]));
    else if (value !== ID_VALUE)
      b.fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    ring_expect(1'b1, ADDR_ID, ~ID_VALUE, STATUS_BAD_ADDRESS, '0, 1'b0);
    ring_expect(1'b0, ADDR_ID, '0, STATUS_OK, ID_VALUE, 1'b1);
  endtask

  // test selection

  // A run may chain tests with "+" (test=errors+rx_count). They run in order on one block,
  // each in a process of its own, and only the first starts the block.
  string selected[$];
  int tests_finished = 0;

  function automatic int order_of(string name);
    foreach (selected[i])
      if (selected[i] == name)
        return i;
    return -1;
  endfunction

  initial begin
    int seed;
    int watchdog_us;
    int from;
    bit known;
    string tests[$];
    tests = '{"workload", "latency", "sum_lockstep", "random_targets", "egress_stall", "errors", "ring",
              "core_reset", "ring_reset", "both_resets", "contract_edge", "fp_special", "rx_count",
              "lookup_queue", "fp_align", "smoke", "age_window", "tick_phase", "age_ctrl", "id", "completion_wait"};
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", b.test_name))
      b.test_name = "workload";
    from = 0;
    for (int i = 0; i <= b.test_name.len(); i++) begin
      if (i == b.test_name.len() || b.test_name[i] == "+") begin
        selected.push_back(b.test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (selected[k]) begin
      known = 1'b0;
      foreach (tests[i])
        if (tests[i] == selected[k])
          known = 1'b1;
      if (!known) begin
        b.fail($sformatf("unknown test %s", selected[k]));
        tests_finished = -1;
      end
    end
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        b.fail($sformatf("watchdog: still running after %0d us of simulated time", watchdog_us));
        $display("BENCH FAIL [%s] watchdog", b.test_name);
        $finish;
      end
    join_none
    wait (tests_finished < 0 || tests_finished == selected.size());
    wait_cycles(20);
    if (b.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", b.test_name, b.errors);
    $finish;
  end

  initial begin
    int turn;
    #0;
    turn = order_of("workload");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "workload";
      test_workload();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("latency");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "latency";
      test_latency();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("sum_lockstep");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "sum_lockstep";
      test_sum_lockstep();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("random_targets");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "random_targets";
      test_random_targets();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("egress_stall");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "egress_stall";
      test_egress_stall();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("errors");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "errors";
      test_errors();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("ring");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "ring";
      test_ring();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("core_reset");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "core_reset";
      test_core_reset();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("ring_reset");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "ring_reset";
      test_ring_reset();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("both_resets");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "both_resets";
      test_both_resets();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("contract_edge");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "contract_edge";
      test_contract_edge();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("fp_special");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "fp_special";
      test_fp_special();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("lookup_queue");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "lookup_queue";
      test_lookup_queue();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("rx_count");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "rx_count";
      test_rx_count();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("fp_align");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "fp_align";
      test_fp_align();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("smoke");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "smoke";
      test_smoke();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("age_window");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "age_window";
      test_age_window();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("tick_phase");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "tick_phase";
      test_tick_phase();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("age_ctrl");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "age_ctrl";
      test_age_ctrl();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("id");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "id";
      test_id();
      tests_finished++;
    end
  end

  initial begin
    int turn;
    #0;
    turn = order_of("completion_wait");
    if (turn >= 0) begin
      wait (tests_finished == turn);
      b.part = "completion_wait";
      test_completion_wait();
      tests_finished++;
    end
  end

endmodule
