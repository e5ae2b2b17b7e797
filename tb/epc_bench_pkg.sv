package epc_bench_pkg;
  import epc_ref_pkg::*;

  localparam int CREDITS = 8;
  localparam int CONTEXT_LIMIT = 32;
  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 8;
  localparam int SWEEP_ROWS = 256;
  localparam int FIRST_CREDIT_MAX = 272;
  localparam int RING_IGNORED_EDGES = 5;
  localparam int LATENCY_MAX = 18;
  // the uncontended path as built
  localparam int LATENCY_PIPELINE = 17;
  localparam int TICK = 1024;
  // The first tick after a core reset acts this many edges after the release edge: the
  // slices' matchers leave reset after the seventh edge and then count a whole period.
  localparam int TICK_RELEASE = TICK + 6;
  // uncontended, from the sampling edge to the matcher's decision, and from the expiring
  // tick to the error flit on the egress pins
  localparam int DECISION_EDGES = 8;
  localparam int AGE_FLIT_EDGES = 4;

  // the longest a completed embedding may wait for its egress in the completion_wait run
  localparam int COMPLETION_WAIT_MAX = 2000;

  // outputs are quiet from this rising edge after a reset falls
  localparam int CORE_RESET_ACT_EDGES = 3;
  localparam int RING_RESET_ACT_EDGES = 3;

  localparam int VALUES_NORMAL = 0;
  localparam int VALUES_SPECIAL = 1;
  localparam int VALUES_TIE = 2;
  localparam int VALUES_STICKY = 3;
  localparam int VALUES_FAR = 4;

  localparam int PORTS_BY_SHARD = -1;
  localparam int PORTS_RANDOM = -2;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_MIXED = 2;
  localparam int TRAFFIC_LOCKSTEP = 3;
  localparam int TRAFFIC_SCATTER = 4;

  typedef struct {
    logic [31:0] header;
    logic [511:0] data;
    bit overrun;
  } flit_t;

  typedef struct {
    int shard;
    int granule;
    int position;
    logic [511:0] data;
  } contribution_t;

  // Everything the bench remembers and checks between clock edges. The module around it
  // drives the pins from the values this class leaves in its drive fields.
  class bench;
    string test_name = "";
    int errors = 0;
    int cycle = 0;

    // reset state seen at the pins
    int core_low_edges = 0;
    bit core_release_pending = 1'b0;
    int core_release_edge = -1;
    bit core_acted = 1'b0;
    bit core_checking = 1'b0;
    int core_resets = 0;
    int sender_skew = 0;
    bit garbage_flits = 1'b0;
    realtime core_fall_time = 0;
    realtime sweep_end_time = -1;

    // reference state
    table_config loaded[256];
    embedding live[int];
    bit reserved[int];
    bit lost_keys[int];
    int planned[4];
    int next_sample[256][4];
    int model_rx_err[4];
    int model_drop[4];
    int model_aged[4];
    int model_ctrl = 0;
    logic [63:0] model_scratch = '0;
    int completions = 0;
    int wait_limit = 0;
    int wait_longest = 0;
    int slice_completions[4];
    int latency_of[int];
    int age_earliest[int];
    int age_latest[int];
    int age_expire[int];
    int egress_flits[2];
    int sent_flits[4];
    int starved_cycles[4];
    int blocked_cycles[4];
    int rx_err_history[256][4];

    // sender model: one credit counter and flit queue per receive port
    flit_t port_queue[4][$];
    int credits[4];
    bit sender_live[4];
    bit first_credit[4];
    int initial_run[4];
    int last_credit_cycle[4];
    int send_percent[4];
    bit lockstep = 1'b0;

    // flits sampled at chosen edges; a port holds its queue while it has one waiting
    flit_t timed_flits[4][$];
    int timed_edges[4][$];

    // egress monitor
    int ready_percent[2];
    bit ready_hold[2];
    bit ready_alternate[2];
    bit hold_pending[2];
    logic [31:0] held_tag[2];
    logic [511:0] held_data[2];
    int port_current[2];
    int last_slice[2];

    // pin values for the next rising edge
    bit drive_ready[2];
    bit drive_valid[4];
    logic [31:0] drive_header[4];
    logic [511:0] drive_data[4];

    // traffic generator
    int traffic = TRAFFIC_OFF;
    int traffic_table = 0;
    int mix_tables[$];
    int traffic_depth = 12;
    int traffic_slices = 4'hF;
    int traffic_ports = PORTS_BY_SHARD;
    int traffic_values = VALUES_NORMAL;
    int traffic_budget = -1;
    int malformed_percent = 0;
    contribution_t made[$];
    flit_t deferred[$];
    int deferred_port[$];

    logic [31:0] special_values[$] = '{
      32'h0000_0000, 32'h8000_0000,
      32'h0000_0001, 32'h807F_FFFF, 32'h0040_0000,
      32'h7F80_0000, 32'hFF80_0000,
      32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'h7FBF_FFFF, 32'hFFFF_FFFF,
      32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F7F_7FFF, 32'h7F7F_8000, 32'h7F7E_8000,
      32'h0080_0000, 32'h8080_0000, 32'h0080_8000,
      32'h3F80_8000, 32'h3F81_8000, 32'h3F80_8001, 32'hBF80_7FFF, 32'hC000_8000
    };

    // pairs whose sum exercises one rule each (rounding ties, overflow, flushing, infinities)
    logic [63:0] special_pairs[$] = '{
      {32'h0000_0000, 32'h8000_0000}, {32'h8000_0000, 32'h8000_0000}, {32'h7F80_0000, 32'hFF80_0000},
      {32'h7F80_0000, 32'h7F80_0000}, {32'hFF80_0000, 32'h3F80_0000}, {32'h7FC0_0000, 32'h3F80_0000},
      {32'hFF80_0001, 32'h7F80_0000}, {32'h7F7F_FFFF, 32'h7F7F_FFFF}, {32'hFF7F_FFFF, 32'hFF7F_FFFF},
      {32'h7F7F_FFFF, 32'h7300_0000}, {32'h7F7F_FFFE, 32'h7300_0000}, {32'h3F80_0000, 32'h3380_0000},
      {32'h3F80_0001, 32'h3380_0000}, {32'h3F80_0000, 32'hB300_0000}, {32'h0080_0000, 32'h8080_0001},
      {32'h00C0_0000, 32'h8080_0000}, {32'h0000_0001, 32'h4049_0FDB}, {32'h0000_0005, 32'h8000_0003},
      {32'h8000_0005, 32'h8000_0003}, {32'h3F80_0000, 32'hBF80_0000}, {32'h4B80_0000, 32'h3F80_0000},
      {32'h3F7F_FFFF, 32'h3380_0000}, {32'h3F80_8000, 32'h3380_0000}, {32'hC2F6_E979, 32'h42F6_E979}
    };

    function new();
      for (int p = 0; p < 4; p++) begin
        credits[p] = 0;
        sender_live[p] = 1'b0;
        first_credit[p] = 1'b0;
        initial_run[p] = 0;
        last_credit_cycle[p] = 0;
        send_percent[p] = 100;
        planned[p] = 0;
        model_rx_err[p] = 0;
        model_drop[p] = 0;
        model_aged[p] = 0;
        sent_flits[p] = 0;
        slice_completions[p] = 0;
        starved_cycles[p] = 0;
        blocked_cycles[p] = 0;
        drive_valid[p] = 1'b0;
        drive_header[p] = '0;
        drive_data[p] = '0;
      end
      for (int q = 0; q < 2; q++) begin
        ready_percent[q] = 100;
        ready_hold[q] = 1'b0;
        ready_alternate[q] = 1'b0;
        hold_pending[q] = 1'b0;
        held_tag[q] = '0;
        held_data[q] = '0;
        port_current[q] = -1;
        last_slice[q] = -1;
        egress_flits[q] = 0;
        drive_ready[q] = 1'b0;
      end
      for (int t = 0; t < 256; t++) begin
        loaded[t] = null;
        for (int s = 0; s < 4; s++)
          next_sample[t][s] = s;
      end
      for (int c = 0; c < 256; c++)
        for (int n = 0; n < 4; n++)
          rx_err_history[c][n] = 0;
    endfunction

    // the test of a chained run that is running now
    string part = "";

    function void fail(string message);
      errors++;
      if (part != "" && part != test_name)
        $display("BENCH FAIL [%s, %s] cycle %0d: %s", test_name, part, cycle, message);
      else
        $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
      if (errors >= 10) begin
        $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%s] cycle %0d: %s", test_name, cycle, message);
    endfunction

    function int key_of(int table_id, int sample);
      return (table_id << 16) | (sample & 16'hFFFF);
    endfunction

    // the first edge after the given one at which the matchers' tick acts
    function int tick_after(int edge_index);
      int origin = core_release_edge + TICK_RELEASE;
      if (edge_index < origin)
        return origin;
      return origin + ((edge_index - origin) / TICK + 1) * TICK;
    endfunction

    function void model_flit(int port, flit_t flit, int edge_index);
      int table_id;
      int sample;
      int key;
      int position;
      table_config t;
      embedding e;
      fate_t fate;

      if (flit.overrun) begin
        model_rx_err[port]++;
        return;
      end
      table_id = int'(flit.header[7:0]);
      sample = int'(flit.header[23:8]);
      t = loaded[table_id];
      if (!flit_passes(t, flit.header)) begin
        model_rx_err[port]++;
        return;
      end
      key = key_of(table_id, sample);
      position = t.map[flit.header[27:24]] + int'(flit.header[30:28]);
      if (!live.exists(key)) begin
        e = new(table_id, sample, t);
        e.lost = lost_keys.exists(key);
        e.last_edge = edge_index;
        live[key] = e;
      end
      e = live[key];
      fate = e.accept(position, flit.data, edge_index);
      if (fate == FATE_DUPLICATE || fate == FATE_CLOSED)
        model_drop[sample & 3]++;
    endfunction

    function void retire(embedding e);
      int key = key_of(e.table_id, e.sample);
      live.delete(key);
      if (reserved.exists(key)) begin
        reserved.delete(key);
        planned[e.slice()]--;
      end
      lost_keys.delete(key);
    endfunction

    function void model_core_reset();
      live.delete();
      reserved.delete();
      lost_keys.delete();
      age_expire.delete();
      for (int p = 0; p < 4; p++) begin
        planned[p] = 0;
        model_rx_err[p] = 0;
        model_drop[p] = 0;
        model_aged[p] = 0;
      end
      for (int t = 0; t < 256; t++)
        loaded[t] = null;
      model_ctrl = 0;
      for (int q = 0; q < 2; q++) begin
        port_current[q] = -1;
        last_slice[q] = -1;
        hold_pending[q] = 1'b0;
      end
    endfunction

    function void egress_transfer(int q, logic [31:0] tag, logic [511:0] data);
      int table_id = int'(tag[23:16]);
      int sample = int'(tag[15:0]);
      int index = int'(tag[25:24]);
      bit last = tag[26];
      bit error = tag[27];
      int key = key_of(table_id, sample);
      int elapsed;
      embedding e;
      // the merger's owner resets to the lower slice, and a change of owner costs a cycle
      bit switched = (last_slice[q] >= 0) ? last_slice[q] != (sample & 3) : (sample & 3) >= 2;
      int expected;

      egress_flits[q]++;
      last_slice[q] = sample & 3;
      if (tag[31:28] != 4'd0)
        fail($sformatf("tx%0d tag %h has reserved bits set", q, tag));
      if ((sample & 1) != q)
        fail($sformatf("tx%0d carries sample %0d, which belongs to the other port", q, sample));
      if (port_current[q] >= 0 && port_current[q] != key)
        fail($sformatf("tx%0d interleaves table %0d sample %0d into table %0d sample %0d", q, table_id, sample,
                       port_current[q] >> 16, port_current[q] & 16'hFFFF));
      if (!live.exists(key)) begin
        fail($sformatf("tx%0d unexpected flit tag %h", q, tag));
        port_current[q] = -1;
        return;
      end
      e = live[key];

      if (error) begin
        if (!e.lost || e.complete) begin
          fail($sformatf("tx%0d error flit for table %0d sample %0d, which was not abandoned", q, table_id, sample));
        end
        if (index != 0 || !last || data != '0)
          fail($sformatf("tx%0d error flit tag %h data %h is not index 0, last, zero data", q, tag, data));
        elapsed = cycle - e.last_edge;
        if (age_expire.exists(key)) begin
          expected = age_expire[key] + AGE_FLIT_EDGES + int'(switched);
          if (e.first_valid_cycle != expected)
            fail($sformatf("tx%0d error flit of table %0d sample %0d on the pins at cycle %0d, expected %0d (%0d cycles after the decision)",
                           q, table_id, sample, e.first_valid_cycle, expected,
                           e.first_valid_cycle - e.last_edge - DECISION_EDGES));
          age_expire.delete(key);
        end else if (age_earliest.exists(key)) begin
          if (cycle < age_earliest[key] || cycle > age_latest[key])
            fail($sformatf("tx%0d error flit of table %0d sample %0d at cycle %0d, outside %0d to %0d", q, table_id,
                           sample, cycle, age_earliest[key], age_latest[key]));
          age_earliest.delete(key);
          age_latest.delete(key);
        end else if (model_ctrl == 0) begin
          fail($sformatf("tx%0d error flit of table %0d sample %0d with the age limit off", q, table_id, sample));
        end else if (elapsed < model_ctrl * TICK || elapsed > (model_ctrl + 1) * TICK + 64) begin
          fail($sformatf("tx%0d error flit of table %0d sample %0d %0d cycles after its last contribution, limit %0d ticks",
                         q, table_id, sample, elapsed, model_ctrl));
        end
        model_aged[e.slice()]++;
          port_current[q] = -1;
        retire(e);
        return;
      end

      if (!e.complete) begin
        fail($sformatf("tx%0d flit of table %0d sample %0d before its embedding completed (%0d of %0d)", q, table_id,
                       sample, e.count, e.expected));
        return;
      end
      if (index != e.next_index)
        fail($sformatf("tx%0d table %0d sample %0d flit index %0d, expected %0d", q, table_id, sample, index,
                       e.next_index));
      if (tag !== e.flit_tag(e.next_index))
        fail($sformatf("tx%0d tag %h, expected %h", q, tag, e.flit_tag(e.next_index)));
      if (data !== e.flit_data(e.next_index))
        fail($sformatf("tx%0d table %0d sample %0d flit %0d data\n  got      %h\n  expected %h", q, table_id, sample,
                       e.next_index, data, e.flit_data(e.next_index)));
      e.next_index++;
      if (e.next_index >= e.flits()) begin
        elapsed = cycle - e.complete_edge;
        if (elapsed > wait_longest)
          wait_longest = elapsed;
        if (wait_limit > 0 && elapsed > wait_limit)
          fail($sformatf("tx%0d table %0d sample %0d left %0d cycles after its last contribution, limit %0d", q,
                         table_id, sample, elapsed, wait_limit));
        completions++;
        slice_completions[e.slice()]++;
        latency_of[key] = e.first_valid_cycle - e.complete_edge;
        port_current[q] = -1;
        retire(e);
      end else begin
        port_current[q] = key;
      end
    endfunction

    function bit next_ready(int q);
      if (ready_hold[q])
        return 1'b0;
      if (ready_alternate[q])
        return 1'(cycle % 2);
      if (ready_percent[q] >= 100)
        return 1'b1;
      return $urandom_range(0, 99) < ready_percent[q];
    endfunction

    function logic [31:0] full_value();
      logic [31:0] v = $urandom;
      v[30:23] = 8'($urandom_range(118, 136));
      return v;
    endfunction

    // an integer below 2^19 on the grid 2^(scale-127); up to 32 of them add exactly in any order
    function logic [31:0] exact_value(int scale);
      int magnitude;
      int msb;
      logic [31:0] v;
      magnitude = $urandom_range(0, (1 << 19) - 1);
      v[31] = 1'($urandom_range(0, 1));
      if ($urandom_range(0, 15) == 0 || magnitude == 0)
        return {v[31], 31'd0};
      msb = 0;
      for (int i = 0; i < 20; i++)
        if (magnitude[i])
          msb = i;
      v[30:23] = 8'(scale + msb);
      v[22:0] = 23'(magnitude << (23 - msb));
      return v;
    endfunction

    // Two operands of one exponent and sign whose FP32 sum carries out and lands exactly
    // half-way in both roundings: the FP32 guard bit is set with nothing below it, and the
    // rounded FP32 value has 0x8000 in its low half with an even BF16 part. A sticky bit
    // taken wrongly here moves the BF16 result by one unit.
    function logic [63:0] tie_pair();
      logic [24:0] sum;
      logic [24:0] first;
      logic [24:0] second;
      logic [7:0] exponent;
      logic sign;
      sum = {1'b1, 6'($urandom_range(0, 62)), 18'h10001};
      first = (sum >> 1) + 25'($urandom_range(0, 16'h7000)) - 25'h3800;
      second = sum - first;
      exponent = 8'($urandom_range(110, 140));
      sign = 1'($urandom_range(0, 1));
      return {sign, exponent, first[22:0], sign, exponent, second[22:0]};
    endfunction

    // Two operands of one sign, 3 to 23 exponents apart, whose FP32 sum does not carry out
    // and rounds up on the lowest sticky bit alone: the guard bit is set, the round bit clear
    // and some bit below it set. The rounded value has 0x8001 in its low half with an even
    // BF16 part, so a sum rounded without that bit moves the BF16 result by one unit.
    function logic [63:0] sticky_pair();
      int distance;
      logic [23:0] truncated;
      logic [23:0] smaller;
      logic [23:0] larger;
      logic [7:0] exponent;
      logic sign;
      distance = $urandom_range(3, 23);
      truncated = {2'b11, 5'($urandom), 17'h08000};
      smaller = 24'($urandom) | 24'h80_0000;
      smaller[distance - 1] = 1'b1;
      smaller[distance - 2] = 1'b0;
      if ((smaller & ((24'd1 << (distance - 2)) - 24'd1)) == '0)
        smaller[0] = 1'b1;
      larger = truncated - (smaller >> distance);
      exponent = 8'($urandom_range(110, 140));
      sign = 1'($urandom_range(0, 1));
      return {sign, exponent, larger[22:0], sign, exponent - 8'(distance), smaller[22:0]};
    endfunction

    // The larger operand first, the smaller one 32 to 40 exponents below it and of either
    // sign. The smaller operand lies wholly below the guard bit, so only the sticky bit sees it.
    function logic [63:0] far_pair();
      logic [7:0] exponent;
      logic [31:0] larger;
      logic [31:0] smaller;
      exponent = 8'($urandom_range(60, 200));
      larger = {1'($urandom_range(0, 1)), exponent, 23'($urandom)};
      smaller = {1'($urandom_range(0, 1)), exponent - 8'($urandom_range(32, 40)), 23'($urandom)};
      return {larger, smaller};
    endfunction

    // values for the contributions to one column of one position, left in column[0 to count-1]
    logic [31:0] column[32];

    function void column_values(int count, int kind);
      int scale;
      logic [63:0] pair;
      if (count >= 3) begin
        scale = $urandom_range(100, 200);
        for (int k = 0; k < count; k++)
          column[k] = exact_value(scale);
        if (kind == VALUES_SPECIAL) begin
          case ($urandom_range(0, 9))
            0: column[0] = 32'h7F80_0000;
            1: begin
              column[0] = 32'h7F80_0000;
              column[count - 1] = 32'hFF80_0000;
            end
            2: column[1] = special_values[$urandom_range(7, 11)];
            3: for (int k = 0; k < count; k++) column[k] = 32'h8000_0000;
            4: column[count - 1] = {1'b1, 8'd0, 23'($urandom)};
            5: begin
              column[1] = column[0] ^ 32'h8000_0000;
              for (int k = 2; k < count; k++)
                column[k] = 32'h0000_0000;
            end
            default: ;
          endcase
        end
      end else if (count == 2) begin
        if (kind == VALUES_SPECIAL && $urandom_range(0, 2) != 0) begin
          pair = special_pairs[$urandom_range(0, special_pairs.size() - 1)];
          if ($urandom_range(0, 1))
            pair = {pair[31:0], pair[63:32]};
        end else if (kind == VALUES_TIE) begin
          pair = tie_pair();
        end else if (kind == VALUES_STICKY) begin
          pair = sticky_pair();
          if ($urandom_range(0, 1))
            pair = {pair[31:0], pair[63:32]};
        end else if (kind == VALUES_FAR) begin
          pair = far_pair();
        end else begin
          pair = {full_value(), full_value()};
          if ($urandom_range(0, 3) == 0)
            pair[30:23] = pair[62:55] - 8'($urandom_range(20, 30));
        end
        column[0] = pair[63:32];
        column[1] = pair[31:0];
      end else if (count == 1) begin
        if (kind == VALUES_SPECIAL && $urandom_range(0, 1))
          column[0] = special_values[$urandom_range(0, special_values.size() - 1)];
        else
          column[0] = full_value();
      end
    endfunction

    // every contribution of one embedding of a table, in shard order
    function void make_contributions(table_config t, int kind);
      logic [31:0] values[8][16][32];
      int contributors[8];
      int used[8];
      contribution_t c;
      made.delete();
      for (int p = 0; p < 8; p++) begin
        contributors[p] = t.coverage(p);
        used[p] = 0;
        for (int col = 0; col < 16; col++) begin
          column_values(contributors[p], kind);
          for (int k = 0; k < contributors[p]; k++)
            values[p][col][k] = column[k];
        end
      end
      for (int s = 0; s < t.shards; s++)
        for (int g = 0; g < t.shard_granules[s]; g++) begin
          c.shard = s;
          c.granule = g;
          c.position = t.map[s] + g;
          c.data = '0;
          if (c.position < 8) begin
            for (int col = 0; col < 16; col++)
              c.data[32 * col +: 32] = values[c.position][col][used[c.position]];
            used[c.position]++;
          end
          made.push_back(c);
        end
    endfunction

    function void shuffle_made();
      contribution_t c;
      int j;
      for (int i = made.size() - 1; i > 0; i--) begin
        j = $urandom_range(0, i);
        c = made[i];
        made[i] = made[j];
        made[j] = c;
      end
    endfunction

    function flit_t flit_of(int table_id, int sample, contribution_t c);
      flit_t f;
      f.header = make_header(table_id, sample, c.shard, c.granule);
      // the reserved header bit is ignored, so it carries noise
      f.header[31] = 1'($urandom_range(0, 1));
      f.data = c.data;
      f.overrun = 1'b0;
      return f;
    endfunction

    function int free_sample(int table_id, int slice);
      int sample;
      for (int tries = 0; tries < 16384; tries++) begin
        sample = next_sample[table_id][slice];
        next_sample[table_id][slice] = (sample + 4) & 16'hFFFF;
        if (!reserved.exists(key_of(table_id, sample)) && !live.exists(key_of(table_id, sample)))
          return sample;
      end
      fail($sformatf("no free sample of table %0d on slice %0d", table_id, slice));
      return slice;
    endfunction

    function void reserve(int table_id, int sample, bit lose);
      int key = key_of(table_id, sample);
      if (!reserved.exists(key)) begin
        reserved[key] = 1'b1;
        planned[sample & 3]++;
      end
      if (lose)
        lost_keys[key] = 1'b1;
      else
        lost_keys.delete(key);
    endfunction

    function void unreserve(int table_id, int sample);
      int key = key_of(table_id, sample);
      if (reserved.exists(key)) begin
        reserved.delete(key);
        planned[sample & 3]--;
      end
      lost_keys.delete(key);
    endfunction

    function bit half_sent();
      embedding e;
      for (int q = 0; q < 2; q++) begin
        if (port_current[q] < 0 || !live.exists(port_current[q]))
          continue;
        e = live[port_current[q]];
        if (e.flits() == 4 && e.next_index == 2)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function int room_slice(int mask);
      int choices[$];
      for (int s = 0; s < 4; s++)
        if (mask[s] && planned[s] < CONTEXT_LIMIT)
          choices.push_back(s);
      if (choices.size() == 0)
        return -1;
      return choices[$urandom_range(0, choices.size() - 1)];
    endfunction

    // queue one embedding; a non-negative omit leaves that contribution out so the context ages
    function void send_embedding(int table_id, int sample, int ports, int kind, bit shuffle, int omit);
      table_config t = loaded[table_id];
      int port;
      if (t == null) begin
        fail($sformatf("table %0d is not loaded", table_id));
        return;
      end
      make_contributions(t, kind);
      if (shuffle)
        shuffle_made();
      reserve(table_id, sample, omit >= 0);
      foreach (made[i]) begin
        if (i == omit)
          continue;
        if (ports == PORTS_BY_SHARD)
          port = made[i].shard % 4;
        else if (ports == PORTS_RANDOM)
          port = $urandom_range(0, 3);
        else
          port = ports;
        port_queue[port].push_back(flit_of(table_id, sample, made[i]));
      end
    endfunction

    // malformed flits, counted at the receive port: unloaded table, shard beyond the count,
    // position beyond the granule count
    function void send_malformed(int port, int kind);
      flit_t f;
      int table_id = -1;
      table_config t;
      f.overrun = 1'b0;
      for (int w = 0; w < 16; w++)
        f.data[32 * w +: 32] = $urandom;
      f.header = make_header(250, $urandom_range(0, 65535), 0, 0);
      foreach (mix_tables[i])
        if (loaded[mix_tables[i]] != null && loaded[mix_tables[i]].shards < 16)
          table_id = mix_tables[i];
      if (table_id >= 0) begin
        t = loaded[table_id];
        if (kind == 1)
          f.header = make_header(table_id, $urandom_range(0, 65535), $urandom_range(t.shards, 15), 0);
        else if (kind == 2 && t.granules - t.map[0] <= 7)
          f.header = make_header(table_id, $urandom_range(0, 65535), 0, t.granules - t.map[0]);
      end
      if (flit_passes(loaded[int'(f.header[7:0])], f.header))
        f.header = make_header(250, 0, 0, 0);
      port_queue[port].push_back(f);
    endfunction

    function int queued_min();
      int m = port_queue[0].size();
      for (int p = 1; p < 4; p++)
        if (port_queue[p].size() < m)
          m = port_queue[p].size();
      return m;
    endfunction

    function void plan_workload();
      int samples[4];
      table_config t = loaded[traffic_table];
      flit_t shard_flits[4][4][$];
      for (int s = 0; s < 4; s++)
        if (planned[s] >= CONTEXT_LIMIT)
          return;
      for (int s = 0; s < 4; s++) begin
        samples[s] = free_sample(traffic_table, s);
        reserve(traffic_table, samples[s], 1'b0);
        make_contributions(t, traffic_values);
        foreach (made[k])
          shard_flits[s][made[k].shard % 4].push_back(flit_of(traffic_table, samples[s], made[k]));
      end
      // shard p rides on port p and starts its round of four samples at slice p
      for (int i = 0; i < 4; i++)
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < shard_flits[(i + p) % 4][p].size(); k++)
            port_queue[p].push_back(shard_flits[(i + p) % 4][p][k]);
    endfunction

    function void plan_lockstep();
      int slice = room_slice(traffic_slices);
      int sample;
      table_config t = loaded[traffic_table];
      if (slice < 0)
        return;
      sample = free_sample(traffic_table, slice);
      reserve(traffic_table, sample, 1'b0);
      make_contributions(t, traffic_values);
      for (int g = 0; g < 8; g++)
        foreach (made[k])
          if (made[k].granule == g)
            port_queue[made[k].shard % 4].push_back(flit_of(traffic_table, sample, made[k]));
    endfunction

    // every flit of every port goes to a slice drawn anew, from that slice's open embeddings
    flit_t slice_pool[4][$];

    function void plan_scatter();
      int slice;
      int sample;
      for (int p = 0; p < 4; p++) begin
        if (port_queue[p].size() >= traffic_depth)
          continue;
        slice = $urandom_range(0, 3);
        if (slice_pool[slice].size() == 0) begin
          if (planned[slice] >= CONTEXT_LIMIT)
            continue;
          sample = free_sample(traffic_table, slice);
          reserve(traffic_table, sample, 1'b0);
          make_contributions(loaded[traffic_table], traffic_values);
          shuffle_made();
          foreach (made[k])
            slice_pool[slice].push_back(flit_of(traffic_table, sample, made[k]));
        end
        port_queue[p].push_back(slice_pool[slice].pop_front());
      end
    endfunction

    function void plan_mixed();
      int table_id = mix_tables[$urandom_range(0, mix_tables.size() - 1)];
      int slice = room_slice(traffic_slices);
      if (slice < 0)
        return;
      send_embedding(table_id, free_sample(table_id, slice), traffic_ports, traffic_values, 1'b1, -1);
      if (malformed_percent > 0 && $urandom_range(0, 99) < malformed_percent)
        send_malformed($urandom_range(0, 3), $urandom_range(0, 2));
    endfunction

    function void traffic_step(logic rst_n);
      // open embeddings of scattered traffic are finished once it stops
      if (traffic != TRAFFIC_SCATTER)
        for (int slice = 0; slice < 4; slice++)
          while (slice_pool[slice].size() != 0)
            port_queue[$urandom_range(0, 3)].push_back(slice_pool[slice].pop_front());
      if (traffic == TRAFFIC_OFF || traffic_budget == 0 || !rst_n)
        return;
      if (traffic == TRAFFIC_SCATTER) begin
        plan_scatter();
        return;
      end
      if (queued_min() >= traffic_depth)
        return;
      if (traffic_budget > 0)
        traffic_budget--;
      case (traffic)
        TRAFFIC_WORKLOAD: plan_workload();
        TRAFFIC_LOCKSTEP: plan_lockstep();
        TRAFFIC_SCATTER: plan_scatter();
        TRAFFIC_MIXED: plan_mixed();
        default: ;
      endcase
    endfunction

    function int live_on_slice(int slice);
      int n = 0;
      foreach (live[k])
        if ((k & 3) == slice)
          n++;
      return n;
    endfunction

    function int queued_total();
      int n = 0;
      for (int p = 0; p < 4; p++)
        n += port_queue[p].size();
      return n;
    endfunction

    function table_config new_table(bit concat, int granules, int map[$], int per_shard[$]);
      table_config t = new();
      bit seen[8];
      t.concat = concat;
      t.granules = granules;
      t.shards = map.size();
      t.expected = 0;
      foreach (seen[p])
        seen[p] = 1'b0;
      foreach (map[s]) begin
        t.map[s] = map[s];
        t.shard_granules[s] = (s < per_shard.size()) ? per_shard[s] : per_shard[per_shard.size() - 1];
        for (int g = 0; g < t.shard_granules[s]; g++) begin
          if (!concat)
            t.expected++;
          else if (!seen[map[s] + g])
            t.expected++;
          seen[map[s] + g] = 1'b1;
        end
      end
      return t;
    endfunction

    function void send_deferred();
      foreach (deferred[i])
        port_queue[deferred_port[i]].push_back(deferred[i]);
      deferred.delete();
      deferred_port.delete();
    endfunction

    function void queue_flit(int port, int table_id, int sample, contribution_t c);
      port_queue[port].push_back(flit_of(table_id, sample, c));
    endfunction

    function int find_made(int shard, int granule);
      foreach (made[i])
        if (made[i].shard == shard && made[i].granule == granule)
          return i;
      return -1;
    endfunction

    function void release_ports();
      for (int q = 0; q < 2; q++) begin
        ready_hold[q] = 1'b0;
        ready_percent[q] = 100;
      end
      for (int q = 0; q < 2; q++)
        ready_alternate[q] = 1'b0;
      for (int p = 0; p < 4; p++)
        send_percent[p] = 100;
    endfunction

    // egress: stability until transferred, and every transfer against the model
    function void egress_step(int q, logic rst_n, logic valid, logic [31:0] tag, logic [511:0] data);
      bit ready;
      int key;
      embedding e;

      ready = next_ready(q);
      drive_ready[q] = ready;
      if (!core_checking)
        return;
      if (!rst_n && core_acted) begin
        if (valid !== 1'b0 || $isunknown(tag))
          fail($sformatf("tx%0d valid %b tag %h during core reset", q, valid, tag));
        return;
      end
      if ($isunknown(valid) || $isunknown(tag))
        fail($sformatf("tx%0d valid %b tag %h unknown", q, valid, tag));

      if (hold_pending[q]) begin
        if (valid !== 1'b1)
          fail($sformatf("tx%0d_valid fell before the flit was transferred", q));
        else if (tag !== held_tag[q] || data !== held_data[q])
          fail($sformatf("tx%0d tag or data changed before the transfer (tag %h, was %h)", q, tag, held_tag[q]));
      end

      hold_pending[q] = 1'b0;
      if (valid === 1'b1) begin
        if ($isunknown(data))
          fail($sformatf("tx%0d data unknown: %h", q, data));
        // The handle is read only after exists() in a statement of its own: the simulator
        // may evaluate both sides of && and would insert a null entry for an unknown tag.
        key = key_of(int'(tag[23:16]), int'(tag[15:0]));
        if (tag[25:24] == 2'd0 && live.exists(key)) begin
          e = live[key];
          if (e.first_valid_cycle < 0)
            e.first_valid_cycle = cycle;
        end
        if (ready) begin
          egress_transfer(q, tag, data);
        end else begin
          hold_pending[q] = 1'b1;
          held_tag[q] = tag;
          held_data[q] = data;
        end
      end
    endfunction

    // receive ports: the sender sends only with a credit, except for deliberate overruns
    function void sender_step(int p, bit all_ready);
      flit_t flit;

      drive_valid[p] = 1'b0;
      if (garbage_flits) begin
        if ($urandom_range(0, 3) == 0) begin
          drive_valid[p] = 1'b1;
          drive_header[p] = $urandom;
          for (int w = 0; w < 16; w++)
            drive_data[p][32 * w +: 32] = $urandom;
        end
        return;
      end
      if (!sender_live[p])
        return;
      if (timed_edges[p].size() != 0) begin
        if (timed_edges[p][0] <= cycle)
          fail($sformatf("rx%0d missed the edge of a timed flit (%0d)", p, timed_edges[p][0]));
        if (timed_edges[p][0] > cycle + 1)
          return;
        if (credits[p] == 0)
          fail($sformatf("rx%0d has no credit for a timed flit", p));
        void'(timed_edges[p].pop_front());
        flit = timed_flits[p].pop_front();
        drive_valid[p] = 1'b1;
        drive_header[p] = flit.header;
        drive_data[p] = flit.data;
        credits[p]--;
        sent_flits[p]++;
        model_flit(p, flit, cycle + 1);
        return;
      end
      if (port_queue[p].size() == 0) begin
        starved_cycles[p]++;
        return;
      end
      flit = port_queue[p][0];
      if (!flit.overrun && credits[p] == 0) begin
        blocked_cycles[p]++;
        return;
      end
      if (lockstep && !all_ready)
        return;
      if (send_percent[p] < 100 && $urandom_range(0, 99) >= send_percent[p])
        return;
      void'(port_queue[p].pop_front());
      drive_valid[p] = 1'b1;
      drive_header[p] = flit.header;
      drive_data[p] = flit.data;
      if (!flit.overrun)
        credits[p]--;
      sent_flits[p]++;
      model_flit(p, flit, cycle + 1);
    endfunction

    // A credit seen now is usable from the next cycle, as a fabric register would see it.
    function void credit_step(int p, logic rst_n, logic credit);
      int elapsed;

      if (!core_checking)
        return;
      if ($isunknown(credit))
        fail($sformatf("rx%0d_credit unknown", p));
      if (!rst_n) begin
        if (core_acted && credit !== 1'b0)
          fail($sformatf("rx%0d_credit is 1 during core reset", p));
        return;
      end
      if (core_release_edge < 0)
        return;

      if (!sender_live[p] && cycle + 1 >= core_release_edge + sender_skew)
        sender_live[p] = 1'b1;

      if (credit !== 1'b1) begin
        if (initial_run[p] > 0 && initial_run[p] < CREDITS)
          fail($sformatf("rx%0d returned %0d initial credits in a row, not %0d", p, initial_run[p], CREDITS));
        initial_run[p] = 0;
        if (!first_credit[p] && cycle > core_release_edge + FIRST_CREDIT_MAX) begin
          fail($sformatf("rx%0d has no initial credit %0d cycles after the reset", p, cycle - core_release_edge));
          first_credit[p] = 1'b1;
        end
        return;
      end

      last_credit_cycle[p] = cycle;
      if (!first_credit[p]) begin
        first_credit[p] = 1'b1;
        initial_run[p] = 1;
        if (sweep_end_time < 0)
          sweep_end_time = $realtime;
        elapsed = cycle - core_release_edge;
        if (elapsed > FIRST_CREDIT_MAX || elapsed + 1 < SWEEP_ROWS)
          fail($sformatf("rx%0d first initial credit %0d cycles after the reset, expected %0d to %0d", p, elapsed,
                         SWEEP_ROWS - 1, FIRST_CREDIT_MAX));
      end else if (initial_run[p] > 0 && initial_run[p] < CREDITS) begin
        initial_run[p]++;
      end else begin
        initial_run[p] = 0;
      end
      if (!sender_live[p]) begin
        fail($sformatf("rx%0d returned a credit before the sender's release at the allowed skew", p));
        return;
      end
      credits[p]++;
      if (credits[p] > CREDITS)
        fail($sformatf("rx%0d returned more than %0d credits (%0d)", p, CREDITS, credits[p]));
    endfunction

    // one bench step per core cycle, half a period after the rising edge
    function void core_step(logic rst_n, logic [1:0] tx_valid, logic [1:0][31:0] tx_tag,
                            logic [1:0][511:0] tx_data, logic [3:0] rx_credit);
      bit all_ready;

      // junk on the receive pins from the reset until well before the sweep can end
      if (garbage_flits && core_release_edge >= 0 && cycle >= core_release_edge + SWEEP_ROWS - 16)
        garbage_flits = 1'b0;
      if (!rst_n && !core_acted && core_low_edges >= CORE_RESET_ACT_EDGES) begin
        core_acted = 1'b1;
        core_checking = 1'b1;
        model_core_reset();
      end
      for (int q = 0; q < 2; q++)
        egress_step(q, rst_n, tx_valid[q], tx_tag[q], tx_data[q]);
      traffic_step(rst_n);
      all_ready = 1'b1;
      for (int p = 0; p < 4; p++)
        if (port_queue[p].size() == 0 || credits[p] == 0 || !sender_live[p])
          all_ready = 1'b0;
      for (int p = 0; p < 4; p++)
        sender_step(p, all_ready);
      for (int p = 0; p < 4; p++)
        credit_step(p, rst_n, rx_credit[p]);
      for (int n = 0; n < 4; n++)
        rx_err_history[cycle & 255][n] = model_rx_err[n];
    endfunction

    // the fabric's credit counters share the core reset
    function void core_reset_fell();
      core_fall_time = $realtime;
      sweep_end_time = -1;
      core_resets++;
      core_low_edges = 0;
      core_release_pending = 1'b1;
      core_release_edge = -1;
      core_acted = 1'b0;
      traffic = TRAFFIC_OFF;
      lockstep = 1'b0;
      for (int p = 0; p < 4; p++) begin
        credits[p] = 0;
        sender_live[p] = 1'b0;
        first_credit[p] = 1'b0;
        initial_run[p] = 0;
        port_queue[p].delete();
        slice_pool[p].delete();
        timed_flits[p].delete();
        timed_edges[p].delete();
        drive_valid[p] = 1'b0;
      end
      for (int q = 0; q < 2; q++)
        hold_pending[q] = 1'b0;
    endfunction

    // checks behind the module's waiting tasks

    function void check_response(bit write, int address, int status, logic [63:0] rdata, int expected_status,
                                 logic [63:0] expected_data, bit check_data);
      if (status != expected_status)
        fail($sformatf("ring %s of %h: status %0d, expected %0d", write ? "write" : "read", address, status,
                       expected_status));
      else if (check_data && !write && rdata !== expected_data)
        fail($sformatf("ring read of %h: %h, expected %h", address, rdata, expected_data));
    endfunction

    function void check_counter(int index, logic [63:0] value);
      longint expected;
      string name;
      case (index / 4)
        0: expected = model_rx_err[index % 4];
        1: expected = model_drop[index % 4];
        2: expected = model_aged[index % 4];
        default: expected = live_on_slice(index % 4);
      endcase
      // the error counters saturate at 32 bits
      if (index < 12 && expected > 64'hFFFF_FFFF)
        expected = 64'hFFFF_FFFF;
      name = (index < 4) ? "RX_ERR" : (index < 8) ? "DROP" : (index < 12) ? "AGED" : "OCCUPANCY";
      if (value !== 64'(expected))
        fail($sformatf("%s%0d reads %0d, expected %0d", name, index % 4, value, expected));
    endfunction

    int sent_target[4];

    // flits queued now, so a test can wait until they have left the sender
    function void mark_queued();
      for (int p = 0; p < 4; p++)
        sent_target[p] = sent_flits[p] + port_queue[p].size();
    endfunction

    function bit queued_sent();
      for (int p = 0; p < 4; p++)
        if (sent_flits[p] < sent_target[p] && port_queue[p].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // accesses that cross to clk_core when the core is up
    function bit core_register(bit write, int address);
      if (address == ADDR_CTRL)
        return 1'b1;
      if (!write && address >= ADDR_RX_ERR && address < ADDR_OCCUPANCY + 4 && address[3:0] < 4)
        return 1'b1;
      return write && address >= ADDR_DESC && address < ADDR_DESC + 512 && address[0];
    endfunction

    // Response header timing, counted from the request header as forwarded words are: two
    // cycles when the node answers by itself, seven or eight across the crossing.
    function void check_response_timing(bit write, int address, int status, int delay, logic [63:0] rdata);
      // A core reset cuts a crossing access short at no fixed point, so CORE_RESET is taken
      // at any time up to the normal one.
      if (delay == 2) begin
        if (core_register(write, address) && status != STATUS_CORE_RESET)
          fail($sformatf("core register %h answered %0d in two ring cycles", address, status));
      end else if (!core_register(write, address)) begin
        fail($sformatf("response to %h after %0d ring cycles", address, delay));
      end else if (!(delay == 7 || delay == 8 || (status == STATUS_CORE_RESET && delay > 2 && delay < 8))) begin
        fail($sformatf("core register %h answered %0d after %0d ring cycles", address, status, delay));
      end
      if (!write && status != STATUS_OK && rdata !== '0)
        fail($sformatf("read of %h answered %0d with payload %h", address, status, rdata));
    endfunction

    function bit idle();
      for (int slice = 0; slice < 4; slice++)
        if (slice_pool[slice].size() != 0)
          return 1'b0;
      for (int p = 0; p < 4; p++)
        if (timed_edges[p].size() != 0)
          return 1'b0;
      return live.size() == 0 && queued_total() == 0;
    endfunction

    function void check_drained(int timeout);
      int shown = 0;
      if (idle())
        return;
      fail($sformatf("%0d embeddings and %0d flits still in flight after %0d cycles", live.size(), queued_total(),
                     timeout));
      foreach (live[k]) begin
        note($sformatf("  table %0d sample %0d: %0d of %0d contributions, complete %0d, lost %0d, flits out %0d",
                       k >> 16, k & 16'hFFFF, live[k].count, live[k].expected, live[k].complete, live[k].lost,
                       live[k].next_index));
        if (++shown >= 8)
          break;
      end
    endfunction

    function void check_completions(int target, int timeout);
      if (completions < target)
        fail($sformatf("%0d embeddings completed, %0d expected within %0d cycles", completions, target, timeout));
    endfunction

    function void check_gone(int key, int timeout);
      if (live.exists(key) || reserved.exists(key))
        fail($sformatf("table %0d sample %0d has not left within %0d cycles", key >> 16, key & 16'hFFFF, timeout));
    endfunction
  endclass

endpackage
