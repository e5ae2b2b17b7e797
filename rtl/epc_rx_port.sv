module epc_rx_port
  import epc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         rx_valid,
  input  logic [31:0]  rx_header,
  input  logic [511:0] rx_data,
  output logic         rx_credit,

  input  logic         desc_we,
  input  logic [7:0]   desc_row,
  input  logic [127:0] desc_wdata,

  output logic [3:0]   req_valid,
  output logic [3:0]   req_more,
  input  logic [3:0]   grant,
  output flit_meta_t   send_meta,
  output logic [511:0] send_data,

  output logic         drop
);

  localparam int SLOTS = 8;

  function automatic logic [2:0] encode(input logic [SLOTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int e = 0; e < SLOTS; e++) begin
      index = index | ({3{onehot[e]}} & 3'(e));
    end
    return index;
  endfunction

  // slot contents, header and data straight from the pins
  logic [30:0]  entry_header [SLOTS];
  logic [511:0] entry_data [SLOTS];
  logic [2:0]   entry_position [SLOTS];
  logic         entry_concat [SLOTS];
  logic [7:0]   entry_expected [SLOTS];
  logic [3:0]   entry_granules [SLOTS];
  logic [SLOTS-1:0] occupied_q;
  logic [SLOTS-1:0] send_next;

  // header fields that the lookup and checks use
  typedef struct packed {
    logic [2:0] granule;
    logic [3:0] shard;
    logic [1:0] slice;
    logic [7:0] table_id;
  } lookup_t;

  function automatic lookup_t lookup_fields(input logic [30:0] header);
    return {header[30:24], header[9:0]};
  endfunction

  // Input register. The valid flop has no reset, since an arrival also needs the accept
  // flop beside it, which has.
  logic    in_valid_q;
  logic    in_accept_q;
  lookup_t in_lookup_q;

  always_ff @(posedge clk) begin
    in_valid_q <= rx_valid;
    in_lookup_q <= lookup_fields(rx_header[30:0]);
  end

  // The pins reach flop inputs only. Every edge writes the pins into a free slot whether or
  // not a flit is present, and the registered valid bit tells a cycle later whether the slot
  // now holds one. Until then the slot is kept out of the next choice.
  logic             accept_q;
  logic [SLOTS-1:0] in_slot_q;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] arrived_slot;
  logic             arrival;
  logic             overrun;

  assign arrival = in_valid_q & in_accept_q;
  assign arrived_slot = {SLOTS{arrival}} & in_slot_q;
  assign overrun = arrival & ~|in_slot_q;
  assign free_slots = ~occupied_q & ~arrived_slot;
  assign write_slot = {SLOTS{accept_q}} & free_slots & (~free_slots + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
      in_accept_q <= 1'b0;
      in_slot_q <= '0;
    end else begin
      accept_q <= core_ready;
      in_accept_q <= accept_q;
      in_slot_q <= write_slot;
    end
  end

  // Lookups go in arrival order. A flit that finds no lookup waiting is looked up from the
  // input register, and the others wait in a queue of slot numbers.
  logic [2:0]       arrival_queue_q [SLOTS];
  logic [2:0]       arrival_read_q;
  logic [2:0]       arrival_write_q;
  logic [3:0]       arrival_count_q;
  logic [SLOTS-1:0] lookup_head_q;
  logic             waiting;
  logic             from_queue;
  logic             from_input;
  logic             queued;
  logic [SLOTS-1:0] lookup_slot;
  lookup_t          lookup;
  lookup_t          queue_lookup;

  // a descriptor write takes the macro and the lookup waits in the buffer
  assign waiting = |lookup_head_q;
  assign from_queue = ~desc_we & waiting;
  assign from_input = ~desc_we & ~waiting;
  assign queued = |arrived_slot & (desc_we | waiting);
  assign lookup_slot = from_queue ? lookup_head_q : ({SLOTS{from_input}} & arrived_slot);

  always_comb begin
    queue_lookup = '0;
    for (int e = 0; e < SLOTS; e++) begin
      queue_lookup = queue_lookup | ({$bits(lookup_t){lookup_head_q[e]}} & lookup_fields(entry_header[e]));
    end
  end

  assign lookup = waiting ? queue_lookup : in_lookup_q;

  logic [3:0] arrival_left;
  logic [2:0] arrival_first;

  assign arrival_left = arrival_count_q - 4'(from_queue);
  assign arrival_first = arrival_queue_q[arrival_read_q + 3'(from_queue)];

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_read_q <= '0;
      arrival_write_q <= '0;
      arrival_count_q <= '0;
      lookup_head_q <= '0;
    end else begin
      arrival_read_q <= arrival_read_q + 3'(from_queue);
      if (queued) begin
        arrival_count_q <= arrival_left + 4'd1;
        arrival_write_q <= arrival_write_q + 3'd1;
      end else begin
        arrival_count_q <= arrival_left;
      end
      if (arrival_left != 4'd0) begin
        lookup_head_q <= SLOTS'(1) << arrival_first;
      end else begin
        lookup_head_q <= {SLOTS{queued}} & in_slot_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queued) begin
      arrival_queue_q[arrival_write_q] <= encode(in_slot_q);
    end
  end

  logic [127:0] desc_rdata;

  epc_sram_desc u_desc (
    .clk     (clk),
    .enable  (desc_we | waiting | arrival),
    .write   (desc_we),
    .address (desc_we ? desc_row : lookup.table_id),
    .wdata   (desc_wdata),
    .rdata   (desc_rdata)
  );

  // descriptor checks

  // The lookup fields are registered beside the macro address, with the shard decoded, so
  // that only a short path follows the macro's late read data.
  logic [SLOTS-1:0] check_slot_q;
  logic [15:0]      check_shard_q;
  logic [2:0]       check_granule_q;
  logic [1:0]       check_slice_q;
  logic             check_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_slot_q <= '0;
    end else begin
      check_slot_q <= lookup_slot;
    end
  end

  always_ff @(posedge clk) begin
    check_shard_q <= 16'd1 << lookup.shard;
    check_granule_q <= lookup.granule;
    check_slice_q <= lookup.slice;
  end

  assign check_valid = |check_slot_q;

  logic        desc_valid;
  logic        desc_concat;
  logic [4:0]  desc_shards;
  logic [7:0]  desc_expected;
  logic [3:0]  desc_granules;
  logic [47:0] desc_map;
  logic [2:0]  map_position;
  logic [15:0] shard_below;
  logic [4:0]  position_limit;
  logic        shard_ok;
  logic        expected_ok;
  logic        granules_ok;
  logic        position_ok;
  logic        pass;
  logic        fail;

  assign desc_valid = desc_rdata[0];
  assign desc_concat = desc_rdata[1];
  assign desc_shards = desc_rdata[6:2];
  assign desc_expected = desc_rdata[15:8];
  assign desc_granules = desc_rdata[19:16];
  assign desc_map = desc_rdata[111:64];

  always_comb begin
    map_position = '0;
    for (int s = 0; s < 16; s++) begin
      map_position = map_position | ({3{check_shard_q[s]}} & desc_map[3*s +: 3]);
      shard_below[s] = desc_shards > 5'(s);
    end
  end

  // map[shard] + granule < granules, tested as map[shard] < granules - granule
  assign position_limit = {1'b0, desc_granules} - {2'b0, check_granule_q};

  assign shard_ok = |(check_shard_q & shard_below);
  assign expected_ok = desc_expected != 8'd0;
  assign granules_ok = (desc_granules != 4'd0) & (desc_granules <= 4'd8);
  assign position_ok = ~position_limit[4] & ({1'b0, map_position} < position_limit[3:0]);

  assign pass = check_valid & desc_valid & shard_ok & expected_ok & granules_ok & position_ok;
  assign fail = check_valid & ~pass;

  // slot storage behind clock gates
  for (genvar e = 0; e < SLOTS; e++) begin : gen_slot
    logic         flit_clk;
    logic         result_clk;
    logic [30:0]  header_q;
    logic [511:0] data_q;
    logic [2:0]   position_q;
    logic         concat_q;
    logic [7:0]   expected_q;
    logic [3:0]   granules_q;

    epc_clock_gate u_flit_gate (
      .clk     (clk),
      .en      (write_slot[e]),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      header_q <= rx_header[30:0];
      data_q <= rx_data;
    end

    epc_clock_gate u_result_gate (
      .clk     (clk),
      .en      (check_slot_q[e]),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      position_q <= map_position + check_granule_q;
      concat_q <= desc_concat;
      expected_q <= desc_expected;
      granules_q <= desc_granules;
    end

    assign entry_header[e] = header_q;
    assign entry_data[e] = data_q;
    assign entry_position[e] = position_q;
    assign entry_concat[e] = concat_q;
    assign entry_expected[e] = expected_q;
    assign entry_granules[e] = granules_q;
  end

  // slice queues

  // Each slice has a queue of checked slots, oldest first. A grant is applied one cycle
  // after the match, and the crossbar counts it in the match of that cycle.
  logic [3:0]       grant_q;
  logic [3:0]       pop_q;
  logic [SLOTS-1:0] head_slot_q [4];
  logic [3:0]       first_valid_q;
  logic [3:0]       second_valid_q;
  logic [2:0]       check_index;

  assign check_index = encode(check_slot_q);

  // A checked slot is written behind the last queued one before its checks are known, and
  // counted only when it passes, so the late result reaches the count and flags alone.
  for (genvar s = 0; s < 4; s++) begin : gen_queue
    logic [2:0]       queue_q [SLOTS];
    logic [3:0]       count_q;
    logic [3:0]       left;
    logic             checked;
    logic             push;
    logic [2:0]       first;
    logic [SLOTS-1:0] head_q;
    logic             first_valid;
    logic             second_valid;

    assign checked = check_valid & (check_slice_q == 2'(s));
    assign push = pass & (check_slice_q == 2'(s));
    assign left = count_q - 4'(pop_q[s]);
    assign first = pop_q[s] ? queue_q[1] : queue_q[0];

    always_ff @(posedge clk) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (checked & (left == 4'(i))) begin
          queue_q[i] <= check_index;
        end else if (pop_q[s] & (i < SLOTS - 1)) begin
          queue_q[i] <= queue_q[(i + 1) % SLOTS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
        head_q <= '0;
        first_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        count_q <= push ? left + 4'd1 : left;
        first_valid <= (left != 4'd0) | push;
        second_valid <= (left > 4'd1) | ((left == 4'd1) & push);
        if (left != 4'd0) begin
          head_q <= SLOTS'(1) << first;
        end else begin
          head_q <= check_slot_q;
        end
      end
    end

    assign head_slot_q[s] = head_q;
    assign first_valid_q[s] = first_valid;
    assign second_valid_q[s] = second_valid;
  end

  assign req_valid = first_valid_q;
  assign req_more = second_valid_q;

  // send, and free the slot as its flit leaves in the next cycle
  logic [SLOTS-1:0] send_q;

  always_comb begin
    send_next = '0;
    for (int s = 0; s < 4; s++) begin
      send_next = send_next | ({SLOTS{grant_q[s]}} & head_slot_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
      pop_q <= '0;
      send_q <= '0;
      occupied_q <= '0;
    end else begin
      grant_q <= grant;
      pop_q <= grant;
      send_q <= send_next;
      occupied_q <= (occupied_q & ~send_next & ~({SLOTS{fail}} & check_slot_q)) | arrived_slot;
    end
  end

  always_comb begin
    send_meta = '0;
    send_data = '0;
    for (int e = 0; e < SLOTS; e++) begin
      send_meta.table_id = send_meta.table_id | ({8{send_q[e]}} & entry_header[e][7:0]);
      send_meta.sample = send_meta.sample | ({16{send_q[e]}} & entry_header[e][23:8]);
      send_meta.position = send_meta.position | ({3{send_q[e]}} & entry_position[e]);
      send_meta.concat = send_meta.concat | (send_q[e] & entry_concat[e]);
      send_meta.expected = send_meta.expected | ({8{send_q[e]}} & entry_expected[e]);
      send_meta.granules = send_meta.granules | ({4{send_q[e]}} & entry_granules[e]);
      send_data = send_data | ({512{send_q[e]}} & entry_data[e]);
    end
  end

  // Credits leave one a cycle, the first at the edge of the grant, since the slot is free
  // before a flit sent on that credit arrives. The eight initial credits wait for the end of
  // the descriptor sweep. The grant comes late out of the allocator, so both next counts are
  // prepared from flops and the grant only selects one.
  logic       fail_q;
  logic [3:0] credit_pending_q;
  logic [3:0] credit_known;
  logic       credit_waiting;
  logic       granted;
  logic [3:0] pending_granted;
  logic [3:0] pending_idle;
  logic       credit_q;

  assign credit_known = credit_pending_q + {3'b0, fail_q};
  assign credit_waiting = credit_known != 4'd0;
  assign granted = |grant;
  assign pending_granted = accept_q ? credit_known : credit_known + 4'd1;
  assign pending_idle = (accept_q & credit_waiting) ? credit_known - 4'd1 : credit_known;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_q <= 1'b0;
      credit_pending_q <= 4'd8;
      credit_q <= 1'b0;
    end else begin
      fail_q <= fail;
      credit_pending_q <= granted ? pending_granted : pending_idle;
      credit_q <= accept_q & (credit_waiting | granted);
    end
  end

  assign rx_credit = credit_q;

  // drops of failed checks and overruns, reported one a cycle
  logic       overrun_q;
  logic [3:0] drop_pending_q;
  logic [3:0] drop_total;
  logic       drop_q;

  assign drop_total = drop_pending_q + {3'b0, fail_q} + {3'b0, overrun_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_q <= 1'b0;
      drop_pending_q <= '0;
      drop_q <= 1'b0;
    end else begin
      overrun_q <= overrun;
      if (drop_total != 4'd0) begin
        drop_pending_q <= drop_total - 4'd1;
        drop_q <= 1'b1;
      end else begin
        drop_pending_q <= '0;
        drop_q <= 1'b0;
      end
    end
  end

  assign drop = drop_q;

`ifndef SYNTHESIS
  // The checks start at the first edge in reset, since the reset pipeline holds any value
  // before it. Their state is local to the process, so a random start state leaves it alone.
  initial begin : check
    automatic bit armed = 1'b0;
    forever begin
      @(posedge clk);
      if (rst !== 1'b0) begin
        armed = armed | (rst === 1'b1);
      end else if (armed) begin
        a_no_overwrite: assert (((write_slot | arrived_slot) & occupied_q) == '0)
          else $error("receive buffer slot overwritten");
        a_grant_has_flit: assert ((grant & ~first_valid_q) == '0)
          else $error("grant for a slice without a waiting flit");
        a_grant_again: assert ((grant & grant_q & ~second_valid_q) == '0)
          else $error("second grant for a slice with one waiting flit");
        a_one_grant: assert ($onehot0(grant))
          else $error("port granted more than one slice");
        a_credit_bound: assert (credit_known + 4'(granted) <= 4'd8)
          else $error("credit count above the buffer size");
      end
    end
  end
`endif

endmodule
