`timescale 1ns / 1ps

module epc_slice_tb;

  import epc_pkg::*;
  import epc_fp_reference::*;

  // cycles between the matcher's age ticks
  localparam int TICK = 1024;

  logic    clk = 1'b0;
  logic    rst_core_n = 1'b0;
  realtime half_period = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    forever #(half_period) clk = ~clk;
  end

  // design under test

  logic         in_valid = 1'b0;
  logic [41:0]  in_meta = '0;
  logic [511:0] in_data = '0;
  logic         in_credit;
  logic         out_valid;
  logic [31:0]  out_tag;
  logic [511:0] out_data;
  logic         out_ready;
  logic [7:0]   cfg_age_limit = 8'd0;
  logic         stat_drop;
  logic         stat_age_free;
  logic [5:0]   stat_occupancy;
  logic [7:0]   scan_out;

  epc_slice dut (
    .clk_core       (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_meta        (in_meta),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_tag        (out_tag),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .cfg_age_limit  (cfg_age_limit),
    .stat_drop      (stat_drop),
    .stat_age_free  (stat_age_free),
    .stat_occupancy (stat_occupancy)
  );

  logic ready_raw = 1'b1;
  bit   out_ready_force = 1'b0;

  assign out_ready = ready_raw & ~out_ready_force;

  // The accumulator issues a write (op_add low) without its hazard check, and a write queued
  // behind an older op of its row would be held back by queue_same_older alone. Neither case
  // arises, because a write is the first op on its staging row in a context, and a context is
  // allocated again only after every op of its last owner has been written back. The check
  // reaches inside the slice, so it stays out of the top's testbench.
  always @(posedge clk) begin
    if (dut.u_accum.rst === 1'b0 && dut.u_accum.op_valid && dut.u_accum.op_ready && !dut.u_accum.op_add) begin
      a_write_alone: assert (dut.u_accum.incoming_in_flight == 4'd0 && dut.u_accum.incoming_match == 4'd0)
        else fail($sformatf("write to staging row %h meets an older op of the row (adder %b, queue %b)",
                            {dut.u_accum.op_ctx, dut.u_accum.op_position}, dut.u_accum.incoming_in_flight,
                            dut.u_accum.incoming_match));
    end
  end

  // bookkeeping

  string  test = "random";
  int     seed = 1;
  longint cycle = 0;
  int     errors = 0;
  bit     running = 1'b0;
  bit     trace = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // embedding model

  typedef enum int {OPEN, COMPLETE, FINISHED, ABANDONED} state_t;

  class Embedding;
    int           key;
    bit           concat;
    int           expected;
    int           granules;
    int           count;
    bit [7:0]     written;
    logic [511:0] value [8];
    state_t       state;
    bit           may_age;
    longint       last_sample;
    int           next_index;
  endclass

  class Flit;
    Embedding     owner;
    int           position;
    logic [511:0] data;
  endclass

  Flit      send_queue [$];
  Embedding pending [$];
  Embedding send_history [$];
  int       in_flight = 0;
  int       next_sample = 0;
  int       expected_drops = 0;
  int       seen_drops = 0;
  int       seen_age_frees = 0;
  int       error_flits = 0;
  int       completed = 0;
  longint   latency_min = 1000;
  longint   latency_max = 0;
  int       sent_flits = 0;
  longint   first_sample = -1;
  longint   last_sample = 0;
  int       egress_flits = 0;
  longint   first_egress = -1;
  longint   last_egress = 0;

  function automatic logic [511:0] flush_granule(input logic [511:0] x);
    logic [511:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[32*lane +: 32] = flush(x[32*lane +: 32]);
    end
    return result;
  endfunction

  function automatic logic [511:0] add_granule(input logic [511:0] x, input logic [511:0] y);
    logic [511:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[32*lane +: 32] = add(x[32*lane +: 32], y[32*lane +: 32]);
    end
    return result;
  endfunction

  function automatic logic [255:0] round_granule(input logic [511:0] x);
    logic [255:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[16*lane +: 16] = bf16(x[32*lane +: 32]);
    end
    return result;
  endfunction

  // operands with a mix of ordinary values, exact small integers and specials
  function automatic logic [31:0] random_value();
    logic [31:0] value;
    int          kind;

    value = $urandom();
    kind = $urandom_range(0, 19);
    if (kind < 8) begin
      value[30:23] = 8'($urandom_range(110, 140));
    end else if (kind < 14) begin
      value = $urandom_range(0, 1) ? 32'h3f800000 : 32'hbf800000;
      value[30:23] = 8'($urandom_range(125, 131));
      value[19:0] = '0;
    end else if (kind == 14) begin
      value[30:23] = 8'd0;
    end else if (kind == 15) begin
      value[30:0] = 31'h7f800000;
    end else if (kind == 16) begin
      value[30:23] = 8'hff;
    end else if (kind == 17) begin
      value[30:23] = 8'hfe;
    end else if (kind == 18) begin
      value[30:0] = '0;
    end
    return value;
  endfunction

  function automatic logic [511:0] random_granule();
    logic [511:0] granule;
    for (int lane = 0; lane < LANES; lane++) begin
      granule[32*lane +: 32] = random_value();
    end
    return granule;
  endfunction

  function automatic Embedding new_embedding(input bit concat, input int granules, input int expected);
    Embedding embedding = new();
    embedding.key = {8'($urandom_range(0, 255)), 16'(next_sample)};
    next_sample = next_sample + 4;
    embedding.concat = concat;
    embedding.granules = granules;
    embedding.expected = expected;
    embedding.count = 0;
    embedding.written = '0;
    embedding.state = OPEN;
    embedding.may_age = 1'b0;
    embedding.next_index = 0;
    return embedding;
  endfunction

  function automatic Flit new_flit(input Embedding owner, input int position, input logic [511:0] data);
    Flit flit = new();
    flit.owner = owner;
    flit.position = position;
    flit.data = data;
    return flit;
  endfunction

  // Applies a flit in the order in which the slice matches it, which is the
  // order of sending because the slice has a single input.
  task automatic apply(input Flit flit);
    Embedding embedding = flit.owner;
    int       position = flit.position;

    if (embedding.state != OPEN) begin
      expected_drops++;
      return;
    end
    if (embedding.concat && embedding.written[position]) begin
      expected_drops++;
      return;
    end
    if (embedding.concat || !embedding.written[position]) begin
      embedding.value[position] = flush_granule(flit.data);
    end else begin
      embedding.value[position] = add_granule(embedding.value[position], flit.data);
    end
    embedding.written[position] = 1'b1;
    embedding.count++;
    embedding.last_sample = cycle + 1;
    if (embedding.count == embedding.expected) begin
      embedding.state = COMPLETE;
      pending.push_back(embedding);
    end
  endtask

  // sender with the crossbar's credit counter

  // Two cycles of delay on the credit make the loop as long as the crossbar's:
  // grant, output register, slice input register, credit flop, counter.
  localparam int CREDIT_DELAY = 2;

  int       credits = 0;
  int       send_gap_percent = 0;
  bit [CREDIT_DELAY-1:0] credit_line = '0;

  always @(posedge clk) begin
    Flit flit;

    credit_line <= {credit_line[CREDIT_DELAY-2:0], in_credit};
    if (!running) begin
      in_valid <= 1'b0;
      credits <= SLICE_CREDITS;
    end else begin
      automatic int available = credits + (credit_line[CREDIT_DELAY-1] ? 1 : 0);
      if (send_queue.size() != 0 && available != 0 && $urandom_range(0, 99) >= send_gap_percent) begin
        flit = send_queue.pop_front();
        apply(flit);
        in_valid <= 1'b1;
        in_meta <= {8'(flit.owner.key >> 16), 16'(flit.owner.key), 3'(flit.position), flit.owner.concat,
                    8'(flit.owner.expected), 4'(flit.owner.granules)};
        in_data <= flit.data;
        available--;
        sent_flits++;
        if (first_sample < 0) begin
          first_sample = cycle + 1;
        end
        last_sample = cycle + 1;
      end else begin
        // Between flits the lines carry noise or X, which the input register must not take.
        // Noise shows a flit overwritten in a two-state simulator as well.
        in_valid <= 1'b0;
        if ($urandom_range(0, 1)) begin
          in_meta <= 'x;
          in_data <= 'x;
        end else begin
          in_meta <= {$urandom, $urandom};
          for (int word = 0; word < 16; word++) begin
            in_data[32*word +: 32] <= $urandom;
          end
        end
      end
      credits <= available;
      if (available > SLICE_CREDITS) begin
        fail("more credits returned than flits sent");
      end
    end
  end

  // egress ready patterns

  int ready_low_percent = 0;
  int ready_stretch = 0;
  int ready_left = 0;

  always @(posedge clk) begin
    if (ready_left > 0) begin
      ready_left <= ready_left - 1;
    end else if (ready_stretch > 0 && $urandom_range(0, 99) < ready_low_percent) begin
      ready_raw <= ~ready_raw;
      ready_left <= $urandom_range(1, ready_stretch);
    end else begin
      ready_raw <= (ready_low_percent == 0) | ($urandom_range(0, 99) >= ready_low_percent);
    end
  end

  // egress checker

  Embedding current;
  bit       hold_seen = 1'b0;
  logic [543:0] held;

  always @(posedge clk) begin
    if (running) begin
      if (hold_seen && !(out_valid && {out_tag, out_data} == held)) begin
        fail("egress flit changed or vanished before it was taken");
      end
      hold_seen <= out_valid & ~out_ready;
      held <= {out_tag, out_data};
      if (stat_drop) begin
        seen_drops++;
      end
      if (stat_age_free) begin
        seen_age_frees++;
      end
      if ($isunknown({out_valid, in_credit, stat_drop, stat_age_free, stat_occupancy})
          || (out_valid && $isunknown(out_tag))) begin
        fail("control output unknown");
      end
      if (stat_occupancy > 6'd32) begin
        fail("occupancy above 32");
      end
      if (trace && out_valid) begin
        $display("cycle %0d egress tag %08h ready %0d data %h", cycle, out_tag, out_ready, out_data[63:0]);
      end
      if (out_valid && out_ready) begin
        check_flit(egress_tag_t'(out_tag), out_data);
      end
    end
  end

  task automatic check_flit(input egress_tag_t tag, input logic [511:0] data);
    int           key = {tag.table_id, tag.sample};
    int           flits;
    logic [511:0] expected;

    egress_flits++;
    if (first_egress < 0) begin
      first_egress = cycle;
    end
    last_egress = cycle;
    if (tag.reserved != 4'd0) begin
      fail("reserved tag bits set");
    end
    if (current == null) begin
      if (tag.index != 2'd0) begin
        fail($sformatf("embedding %06h starts at flit %0d", key, tag.index));
        return;
      end
      if (tag.error) begin
        foreach (send_history[i]) begin
          if (send_history[i].key == key && send_history[i].state == OPEN && send_history[i].may_age) begin
            current = send_history[i];
            break;
          end
        end
      end else begin
        foreach (pending[i]) begin
          if (pending[i].key == key) begin
            current = pending[i];
            pending.delete(i);
            break;
          end
        end
      end
      if (current == null) begin
        fail($sformatf("unexpected egress flit for %06h error %0d", key, tag.error));
        return;
      end
      if (!tag.error) begin
        latency_min = (cycle - 1 - current.last_sample < latency_min) ? cycle - 1 - current.last_sample : latency_min;
        latency_max = (cycle - 1 - current.last_sample > latency_max) ? cycle - 1 - current.last_sample : latency_max;
      end
    end
    if (current.key != key) begin
      fail($sformatf("flit of %06h inside embedding %06h", key, current.key));
      return;
    end
    if (tag.index != 2'(current.next_index)) begin
      fail($sformatf("embedding %06h: flit %0d where %0d was due", key, tag.index, current.next_index));
    end
    if (tag.error) begin
      if (!tag.last || data != '0) begin
        fail($sformatf("error flit of %06h not last or not zero", key));
      end
      // the upper bound holds only while the egress takes every flit
      if (cycle - current.last_sample <= TICK * cfg_age_limit
          || (ready_low_percent == 0 && cycle - current.last_sample > TICK * (cfg_age_limit + 1) + 32)) begin
        fail($sformatf("embedding %06h abandoned %0d cycles after its last contribution, limit %0d",
                       key, cycle - current.last_sample, cfg_age_limit));
      end
      current.state = ABANDONED;
      error_flits++;
      in_flight--;
      current = null;
      return;
    end
    flits = (current.granules + 1) / 2;
    for (int half = 0; half < 2; half++) begin
      int position = 2 * current.next_index + half;
      expected[256*half +: 256] = (position < current.granules && current.written[position]) ?
                                  round_granule(current.value[position]) : '0;
    end
    if (data !== expected) begin
      fail($sformatf("embedding %06h flit %0d: data %h, expected %h", key, tag.index, data, expected));
    end
    if (tag.last != (current.next_index == flits - 1)) begin
      fail($sformatf("embedding %06h flit %0d: last flag %0d", key, tag.index, tag.last));
    end
    if (tag.last) begin
      current.state = FINISHED;
      completed++;
      in_flight--;
      current = null;
    end else begin
      current.next_index++;
    end
  endtask

  // traffic

  task automatic start(input Embedding embedding);
    send_history.push_back(embedding);
    in_flight++;
  endtask

  task automatic wait_in_flight(input int limit);
    while (in_flight >= limit) begin
      @(posedge clk);
    end
  endtask

  // concatenate embedding with the given positions written once each, in random order
  task automatic queue_concat(input int granules, input int written, input int duplicates);
    Embedding embedding;
    int       order [$];
    Flit      flits [$];

    embedding = new_embedding(1'b1, granules, written);
    for (int position = 0; position < granules; position++) begin
      order.push_back(position);
    end
    order.shuffle();
    for (int i = 0; i < written; i++) begin
      flits.push_back(new_flit(embedding, order[i], random_granule()));
    end
    // duplicates go ahead of the last distinct flit, so the context is still open for them
    for (int i = 0; i < duplicates && written > 1; i++) begin
      int at = $urandom_range(1, flits.size() - 1);
      flits.insert(at, new_flit(embedding, flits[$urandom_range(0, at - 1)].position, random_granule()));
    end
    start(embedding);
    foreach (flits[i]) begin
      send_queue.push_back(flits[i]);
    end
  endtask

  task automatic queue_sum(input int granules, input int contributions);
    Embedding embedding;

    embedding = new_embedding(1'b0, granules, contributions);
    start(embedding);
    for (int i = 0; i < contributions; i++) begin
      send_queue.push_back(new_flit(embedding, $urandom_range(0, granules - 1), random_granule()));
    end
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((send_queue.size() != 0 || in_flight != 0 || in_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
  endtask

  // tests

  task automatic test_latency();
    Embedding embedding;

    for (int i = 0; i < 4; i++) begin
      queue_concat(2, 1, 0);
      drain(200);
    end
    // sum: earlier contributions written back before the last one arrives
    embedding = new_embedding(1'b0, 2, 4);
    start(embedding);
    for (int i = 0; i < 3; i++) begin
      send_queue.push_back(new_flit(embedding, i % 2, random_granule()));
    end
    repeat (40) @(posedge clk);
    send_queue.push_back(new_flit(embedding, 0, random_granule()));
    drain(200);
    $display("slice latency, input register to output register: %0d to %0d cycles", latency_min, latency_max);
    if (latency_max != 9) begin
      fail($sformatf("uncontended latency %0d, 9 expected", latency_max));
    end
  endtask

  task automatic test_concat_rate();
    for (int i = 0; i < 300; i++) begin
      wait_in_flight(32);
      queue_concat(8, 8, 0);
      while (send_queue.size() > 16) begin
        @(posedge clk);
      end
    end
    drain(5000);
    $display("concatenate: %0d granules in %0d cycles, %0d egress flits in %0d cycles",
             sent_flits, last_sample - first_sample + 1, egress_flits, last_egress - first_egress + 1);
    $display("FIGURE slice_granules_per_cycle %0.3f", real'(sent_flits) / real'(last_sample - first_sample + 1));
    if (last_sample - first_sample + 1 > sent_flits + 8) begin
      fail("concatenate traffic did not sustain one granule per cycle");
    end
  endtask

  // Four contributions to position 0 back to back form a chain in the adder,
  // and the last counted flit goes to position 1 and is written back first.
  task automatic test_chain();
    Embedding embedding;

    for (int round = 0; round < 20; round++) begin
      embedding = new_embedding(1'b0, 2, 5);
      start(embedding);
      for (int i = 0; i < 4; i++) begin
        send_queue.push_back(new_flit(embedding, 0, random_granule()));
      end
      send_queue.push_back(new_flit(embedding, 1, random_granule()));
      drain(400);
    end
    // lockstep shards: every granule of a sample hit four times in a row
    for (int i = 0; i < 60; i++) begin
      wait_in_flight(32);
      embedding = new_embedding(1'b0, 4, 16);
      start(embedding);
      for (int position = 0; position < 4; position++) begin
        for (int shard = 0; shard < 4; shard++) begin
          send_queue.push_back(new_flit(embedding, position, random_granule()));
        end
      end
    end
    drain(20000);
  endtask

  // With egress held, one-flit embeddings take every context and the readout's three
  // slots, so the matcher stops and the input register holds a flit behind a full FIFO
  // while the lines carry noise. Released, every embedding leaves.
  task automatic test_input_hold();
    @(negedge clk) out_ready_force = 1'b1;
    for (int i = 0; i < CONTEXTS + 12; i++) begin
      queue_concat(1, 1, 0);
    end
    repeat (300) @(posedge clk);
    if (dut.u_in.input_valid !== 1'b1 || dut.u_in.fifo_full !== 1'b1) begin
      fail("slice input not full with egress held");
    end
    @(negedge clk) out_ready_force = 1'b0;
    drain(2000);
  endtask

  task automatic test_random();
    ready_low_percent = 30;
    ready_stretch = 200;
    send_gap_percent = 10;
    for (int i = 0; i < 400; i++) begin
      wait_in_flight($urandom_range(4, 32));
      if ($urandom_range(0, 1)) begin
        int granules = $urandom_range(1, 8);
        queue_concat(granules, $urandom_range(1, granules), $urandom_range(0, 2));
      end else begin
        queue_sum($urandom_range(1, 8), $urandom_range(1, 12));
      end
      while (send_queue.size() > 24) begin
        @(posedge clk);
      end
    end
    drain(100000);
  endtask

  // flits that match a completed context before its readout has ended
  task automatic test_after();
    Embedding embedding;

    for (int round = 0; round < 8; round++) begin
      @(negedge clk) out_ready_force = 1'b1;
      embedding = new_embedding(round[0], 8, 8);
      start(embedding);
      for (int position = 0; position < 8; position++) begin
        send_queue.push_back(new_flit(embedding, position, random_granule()));
      end
      for (int extra = 0; extra <= round % 3; extra++) begin
        send_queue.push_back(new_flit(embedding, $urandom_range(0, 7), random_granule()));
      end
      repeat (100) @(posedge clk);
      @(negedge clk) out_ready_force = 1'b0;
      drain(400);
    end
  endtask

  // completed embeddings held back by the egress drain at one flit per cycle
  task automatic test_drain_rate();
    longint released;
    int     earlier;

    @(negedge clk) out_ready_force = 1'b1;
    for (int i = 0; i < 24; i++) begin
      queue_concat(8, 8, 0);
    end
    repeat (400) @(posedge clk);
    earlier = egress_flits;
    @(negedge clk) out_ready_force = 1'b0;
    released = cycle;
    drain(2000);
    $display("drain: %0d egress flits in %0d cycles", egress_flits - earlier, last_egress - released);
    $display("FIGURE slice_egress_flits_per_cycle %0.3f", real'(egress_flits - earlier) / real'(last_egress - released));
    if (last_egress - released > egress_flits - earlier + 4) begin
      fail("readout did not sustain one flit per cycle");
    end
  endtask

  // age limit: partial embeddings are abandoned, late flits start new contexts
  task automatic test_age();
    Embedding embedding;
    Embedding late;
    Embedding slow;

    @(negedge clk) cfg_age_limit = 8'd2;
    embedding = new_embedding(1'b1, 4, 4);
    embedding.may_age = 1'b1;
    start(embedding);
    send_queue.push_back(new_flit(embedding, 0, random_granule()));
    send_queue.push_back(new_flit(embedding, 2, random_granule()));

    // contributions closer than one tick apart keep a context alive
    slow = new_embedding(1'b0, 2, 6);
    start(slow);
    for (int i = 0; i < 6; i++) begin
      send_queue.push_back(new_flit(slow, i % 2, random_granule()));
      repeat (TICK - TICK / 4) @(posedge clk);
    end

    while (embedding.state != ABANDONED) begin
      @(posedge clk);
      if (cycle > 80 * TICK) begin
        fail("partial embedding never abandoned");
        break;
      end
    end

    // one contribution in each tick period is enough at the smallest limit
    @(negedge clk) cfg_age_limit = 8'd1;
    slow = new_embedding(1'b1, 8, 5);
    start(slow);
    for (int i = 0; i < 5; i++) begin
      send_queue.push_back(new_flit(slow, i, random_granule()));
      repeat (TICK - 6) @(posedge clk);
    end
    @(negedge clk) cfg_age_limit = 8'd2;

    late = new_embedding(1'b1, 4, 4);
    late.key = embedding.key;
    late.may_age = 1'b1;
    start(late);
    send_queue.push_back(new_flit(late, 1, random_granule()));
    while (late.state != ABANDONED && cycle < 160 * TICK) begin
      @(posedge clk);
    end
    if (late.state != ABANDONED) begin
      fail("late flit's context never abandoned");
    end

    // many contexts abandoned at the same tick, one error flit each
    for (int i = 0; i < 20; i++) begin
      embedding = new_embedding($urandom_range(0, 1), 8, 8);
      embedding.may_age = 1'b1;
      start(embedding);
      send_queue.push_back(new_flit(embedding, $urandom_range(0, 7), random_granule()));
    end
    ready_low_percent = 50;
    ready_stretch = 100;
    drain(60000);
    if (seen_age_frees != error_flits || error_flits != 22) begin
      fail($sformatf("%0d error flits and %0d age counts, 22 expected", error_flits, seen_age_frees));
    end
  endtask

  // a reset in the middle of traffic leaves the slice empty
  task automatic test_reset();
    for (int i = 0; i < 20; i++) begin
      queue_sum($urandom_range(1, 8), $urandom_range(1, 12));
    end
    repeat (30) @(posedge clk);
    running = 1'b0;
    @(negedge clk) rst_core_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk) rst_core_n = 1'b1;
    send_queue.delete();
    pending.delete();
    send_history.delete();
    current = null;
    in_flight = 0;
    expected_drops = 0;
    seen_drops = 0;
    repeat (4) @(posedge clk);
    if (out_valid !== 1'b0 || in_credit !== 1'b0 || stat_occupancy !== 6'd0) begin
      fail("slice not idle after reset");
    end
    running = 1'b1;
    test_random_short();
  endtask

  task automatic test_random_short();
    for (int i = 0; i < 60; i++) begin
      wait_in_flight(32);
      if ($urandom_range(0, 1)) begin
        queue_concat(8, 8, 1);
      end else begin
        queue_sum($urandom_range(1, 8), $urandom_range(1, 12));
      end
    end
    drain(20000);
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    repeat (20) @(posedge clk);
    @(negedge clk) rst_core_n = 1'b1;
    repeat (4) @(posedge clk);
    if (out_valid !== 1'b0 || in_credit !== 1'b0 || stat_drop !== 1'b0 || stat_age_free !== 1'b0
        || stat_occupancy !== 6'd0) begin
      fail("control output unknown or set after reset");
    end
    running = 1'b1;
    case (test)
      "latency": test_latency();
      "concat_rate": test_concat_rate();
      "chain": test_chain();
      "input_hold": test_input_hold();
      "after": test_after();
      "age": test_age();
      "drain_rate": test_drain_rate();
      "reset": test_reset();
      default: test_random();
    endcase
    if (in_flight != 0 && test != "age") begin
      fail($sformatf("%0d embeddings never left", in_flight));
    end
    if (seen_drops != expected_drops) begin
      fail($sformatf("%0d drops counted, %0d expected", seen_drops, expected_drops));
    end
    if (stat_occupancy != 6'd0) begin
      fail($sformatf("occupancy %0d at the end", stat_occupancy));
    end
    $display("test %s: %0d embeddings, %0d error flits, %0d drops, %0d flits in, %0d out, cycle %0d",
             test, completed, error_flits, seen_drops, sent_flits, egress_flits, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    repeat (2000000) @(posedge clk);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
