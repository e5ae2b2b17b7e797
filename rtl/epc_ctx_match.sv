module epc_ctx_match
  import epc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [7:0]          age_limit,

  input  logic                m_valid,
  input  flit_meta_t          m_meta,
  input  logic [511:0]        m_data,
  output logic                m_ready,

  output logic                op_valid,
  input  logic                op_ready,
  output logic                op_add,
  output logic [4:0]          op_ctx,
  output logic [2:0]          op_position,
  output logic [511:0]        op_data,

  input  logic                wb_valid,
  input  logic [4:0]          wb_ctx,

  output logic                done_valid,
  input  logic                done_ready,
  output logic [4:0]          done_ctx,
  output logic [7:0]          done_table_id,
  output logic [15:0]         done_sample,
  output logic [3:0]          done_granules,
  output logic [7:0]          done_written,
  output logic                done_aged,

  input  logic                free_valid,
  input  logic [4:0]          free_ctx,

  output logic                stat_drop,
  output logic                stat_age_free,
  output logic [5:0]          stat_occupancy,
  output logic [CONTEXTS-1:0] ctx_readable
);

  function automatic logic [4:0] encode(input logic [CONTEXTS-1:0] select);
    encode = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      encode = encode | ({5{select[i]}} & 5'(i));
    end
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest(input logic [CONTEXTS-1:0] request);
    lowest = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (request[i]) begin
        lowest = '0;
        lowest[i] = 1'b1;
      end
    end
  endfunction

  // context state
  logic [CONTEXTS-1:0]       ctx_valid;
  logic [CONTEXTS-1:0]       ctx_closed;
  logic [CONTEXTS-1:0]       ctx_aged;
  logic [CONTEXTS-1:0]       ctx_released;
  logic [23:0]               ctx_tag [CONTEXTS];
  logic [3:0]                ctx_granules [CONTEXTS];
  logic [CONTEXTS-1:0][7:0]  ctx_remaining;
  logic [CONTEXTS-1:0][7:0]  ctx_written;
  logic [CONTEXTS-1:0][4:0]  ctx_outstanding;
  logic [CONTEXTS-1:0][7:0]  ctx_age;

  // match stage
  logic                match_valid;
  flit_meta_t          match_meta;
  logic [511:0]        match_data;
  logic [CONTEXTS-1:0] match_hit;

  // write-back and free decode

  logic [CONTEXTS-1:0] write_back;
  logic [CONTEXTS-1:0] freed;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      write_back[i] = wb_valid & (wb_ctx == 5'(i));
      freed[i] = free_valid & (free_ctx == 5'(i));
    end
  end

  // tag compare for the flit entering the match stage

  logic [23:0]         incoming_tag;
  logic [23:0]         match_tag;
  logic [CONTEXTS-1:0] tag_equal;
  logic                same_tag;

  assign incoming_tag = {m_meta.table_id, m_meta.sample};
  assign match_tag = {match_meta.table_id, match_meta.sample};
  assign same_tag = incoming_tag == match_tag;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      tag_equal[i] = ctx_tag[i] == incoming_tag;
    end
  end

  // selected context

  logic [7:0]          position_select;
  logic [CONTEXTS-1:0] written_here;
  logic [CONTEXTS-1:0] last_one;
  logic [CONTEXTS-1:0] matchable;
  logic                hit;
  logic                hit_closed;
  logic                hit_written;
  logic                hit_last;

  assign matchable = ctx_valid & ~ctx_aged;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      written_here[i] = (ctx_written[i] & position_select) != '0;
      last_one[i] = ctx_remaining[i] == 8'd1;
    end
  end

  assign hit = match_hit != '0;
  assign hit_closed = (match_hit & ctx_closed) != '0;
  assign hit_written = (match_hit & written_here) != '0;
  assign hit_last = (match_hit & last_one) != '0;

  // decision

  logic [CONTEXTS-1:0] free_pick;
  logic                free_any;
  logic                op_free;
  logic                drop;
  logic                accept;
  logic                allocate;
  logic [CONTEXTS-1:0] target;
  logic [CONTEXTS-1:0] issue;
  logic [CONTEXTS-1:0] allocated;

  assign free_pick = lowest(~ctx_valid);
  assign free_any = ctx_valid != '1;
  assign op_free = ~op_valid | op_ready;

  assign drop = match_valid & hit & (hit_closed | (match_meta.concat & hit_written));
  assign accept = match_valid & ~drop & (hit | free_any) & op_free;
  assign allocate = accept & ~hit;
  assign m_ready = ~match_valid | drop | accept;

  assign target = hit ? match_hit : free_pick;
  assign issue = {CONTEXTS{accept}} & target;
  assign allocated = {CONTEXTS{allocate}} & free_pick;

  // age limit

  logic [9:0]          tick_count;
  logic                tick;
  logic [CONTEXTS-1:0] expire;

  // The age is compared before the tick counts, so a context expires only after
  // age_limit whole tick periods without a contribution, 1024 * age_limit + 1 to
  // 1024 * (age_limit + 1) cycles after its last one. A context that the flit in the
  // match stage hits is not expired in that cycle, so a contribution and its
  // abandonment never meet.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      expire[i] = tick & (age_limit != 8'd0) & ctx_valid[i] & ~ctx_closed[i] & ~ctx_aged[i]
                & ~(match_valid & match_hit[i]) & (ctx_age[i] >= age_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 10'd1;
      tick <= tick_count == 10'h3fe;
    end
  end

  // release to the readout

  // Contexts that are already drained are picked in turn, starting above the one
  // released last, so that a context waiting while the readout is held is passed over
  // at most once by each other context. A write-back that drains a closed context
  // releases it in the same cycle when none of those is waiting, which keeps the
  // decoded write-back off the pick.
  logic [CONTEXTS-1:0] finished;
  logic [CONTEXTS-1:0] release_ready;
  logic [CONTEXTS-1:0] last_write;
  logic [CONTEXTS-1:0] release_pick;
  logic [CONTEXTS-1:0] after_last;
  logic [CONTEXTS-1:0] ready_after_last;
  logic [4:0]          release_last;
  logic                ready_any;
  logic                drain_now;
  logic                done_load;

  assign finished = ctx_valid & ~ctx_released & (ctx_closed | ctx_aged);

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      release_ready[i] = finished[i] & (ctx_outstanding[i] == 5'd0);
      last_write[i] = finished[i] & (ctx_outstanding[i] == 5'd1);
      after_last[i] = 5'(i) > release_last;
    end
  end

  assign ready_any = release_ready != '0;
  assign drain_now = wb_valid & last_write[wb_ctx];
  assign ready_after_last = release_ready & after_last;
  assign done_load = (ready_any | drain_now) & (~done_valid | done_ready);

  always_comb begin
    if (ready_after_last != '0) begin
      release_pick = lowest(ready_after_last);
    end else if (ready_any) begin
      release_pick = lowest(release_ready);
    end else begin
      release_pick = write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_last <= 5'd31;
    end else if (done_load) begin
      release_last <= encode(release_pick);
    end
  end

  // context registers

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
      ctx_closed <= '0;
      ctx_aged <= '0;
      ctx_released <= '0;
      ctx_outstanding <= '0;
    end else begin
      ctx_valid <= (ctx_valid | allocated) & ~freed;
      ctx_aged <= ctx_valid & ~freed & (ctx_aged | expire);
      ctx_released <= ctx_valid & ~freed & (ctx_released | ({CONTEXTS{done_load}} & release_pick));
      for (int i = 0; i < CONTEXTS; i++) begin
        if (ctx_valid[i]) begin
          ctx_closed[i] <= ~freed[i] & (ctx_closed[i] | (issue[i] & last_one[i]));
        end else begin
          ctx_closed[i] <= allocated[i] & (match_meta.expected == 8'd1);
        end
        if (issue[i] && !write_back[i]) begin
          ctx_outstanding[i] <= ctx_outstanding[i] + 5'd1;
        end else if (write_back[i] && !issue[i]) begin
          ctx_outstanding[i] <= ctx_outstanding[i] - 5'd1;
        end
      end
    end
  end

  // A free context copies the match stage every cycle, so it already holds the
  // right values in the cycle it is allocated. Nothing reads them before that.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (!ctx_valid[i]) begin
        ctx_remaining[i] <= match_meta.expected - 8'd1;
        ctx_written[i] <= position_select;
        ctx_age[i] <= '0;
      end else begin
        if (issue[i]) begin
          ctx_remaining[i] <= ctx_remaining[i] - 8'd1;
          ctx_written[i] <= ctx_written[i] | position_select;
        end
        if (issue[i]) begin
          ctx_age[i] <= '0;
        end else if (tick && ctx_age[i] != 8'hff) begin
          ctx_age[i] <= ctx_age[i] + 8'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic tag_clk;

    epc_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (~ctx_valid[i]),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (tag_clk)
    );

    logic [23:0] tag;
    logic [3:0]  granules;

    always_ff @(posedge tag_clk) begin
      tag <= match_tag;
      granules <= match_meta.granules;
    end

    assign ctx_tag[i] = tag;
    assign ctx_granules[i] = granules;
  end

  // match stage registers

  logic [CONTEXTS-1:0] unmatch;
  logic                match_clk;

  assign unmatch = freed | expire;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_hit <= '0;
    end else if (m_ready) begin
      match_valid <= m_valid;
      if (same_tag & allocate) begin
        match_hit <= {CONTEXTS{m_valid}} & free_pick;
      end else begin
        match_hit <= {CONTEXTS{m_valid}} & tag_equal & matchable & ~unmatch;
      end
    end else begin
      match_hit <= match_hit & ~unmatch;
    end
  end

  epc_clock_gate u_match_gate (
    .clk     (clk),
    .en      (m_ready),
    .scan_en (scan_en),
    .rst     (rst),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_meta <= m_meta;
    match_data <= m_data;
    position_select <= 8'd1 << m_meta.position;
  end

  // op register

  logic op_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= accept | (op_valid & ~op_ready);
    end
  end

  epc_clock_gate u_op_gate (
    .clk     (clk),
    .en      (op_free),
    .scan_en (scan_en),
    .rst     (rst),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_add <= hit_written & ~match_meta.concat;
    op_ctx <= encode(target);
    op_position <= match_meta.position;
    op_data <= match_data;
  end

  // done register

  // Only the context number is registered. A released context no longer changes its
  // tag, granule count or written bits, so they are read through the number.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_load | (done_valid & ~done_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (done_load) begin
      done_ctx <= encode(release_pick);
      done_aged <= (release_pick & ctx_aged) != '0;
    end
  end

  assign {done_table_id, done_sample} = ctx_tag[done_ctx];
  assign done_granules = ctx_granules[done_ctx];
  assign done_written = ctx_written[done_ctx];

  // counters

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_drop <= 1'b0;
      stat_age_free <= 1'b0;
      stat_occupancy <= '0;
    end else begin
      stat_drop <= drop;
      stat_age_free <= done_load & ((release_pick & ctx_aged) != '0);
      stat_occupancy <= stat_occupancy + 6'(allocate) - 6'(free_valid);
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ctx_readable[i] = ctx_released[i] & (ctx_outstanding[i] == 5'd0);
    end
  end

  // checks

`ifndef SYNTHESIS
  // The checks start at the first edge in reset, since the reset pipeline holds any value
  // before it. Their state is local to the process, so a random start state leaves it alone.
  initial begin : check
    automatic bit          armed = 1'b0;
    automatic bit          held = 1'b0;
    automatic logic [41:0] held_done;
    forever begin
      @(posedge clk);
      if (rst !== 1'b0) begin
        armed = armed | (rst === 1'b1);
        held = 1'b0;
      end else if (armed) begin
        a_one_hit: assert ($onehot0(match_hit))
          else $error("more than one context matches");
        if (match_valid) begin
          a_hit_live: assert ((match_hit & ~matchable) == '0)
            else $error("match on a context that cannot match");
        end
        if (free_valid) begin
          a_free_drained: assert (ctx_valid[free_ctx] && ctx_released[free_ctx] && ctx_outstanding[free_ctx] == 5'd0)
            else $error("context %0d freed with contributions outstanding or before release", free_ctx);
        end
        if (held) begin
          a_done_held: assert (done_valid && {done_ctx, done_aged, done_table_id, done_sample, done_granules, done_written} == held_done)
            else $error("completion changed before the readout took it");
        end
        if (wb_valid) begin
          a_write_back_owner: assert (ctx_valid[wb_ctx] && ctx_outstanding[wb_ctx] != 5'd0)
            else $error("write-back to context %0d with nothing outstanding", wb_ctx);
        end
        for (int i = 0; i < CONTEXTS; i++) begin
          if (ctx_valid[i] & ~ctx_aged[i]) begin
            a_count: assert (ctx_closed[i] == (ctx_remaining[i] == 8'd0))
              else $error("context %0d: contribution count and expected count disagree", i);
          end
          if (issue[i] & ctx_valid[i]) begin
            a_no_count_past_expected: assert (!ctx_closed[i] && ctx_remaining[i] != 8'd0)
              else $error("context %0d: contribution counted past the expected count", i);
          end
          if (issue[i] & ~write_back[i]) begin
            a_outstanding_range: assert (ctx_outstanding[i] != 5'h1f)
              else $error("context %0d: outstanding count overflows", i);
          end
        end
        held = done_valid & ~done_ready;
        held_done = {done_ctx, done_aged, done_table_id, done_sample, done_granules, done_written};
      end
    end
  end
`endif

endmodule
