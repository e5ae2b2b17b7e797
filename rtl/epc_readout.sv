module epc_readout
  import epc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         done_valid,
  output logic         done_ready,
  input  logic [4:0]   done_ctx,
  input  logic [7:0]   done_table_id,
  input  logic [15:0]  done_sample,
  input  logic [3:0]   done_granules,
  input  logic [7:0]   done_written,
  input  logic         done_aged,

  output logic [1:0]   rd_req,
  output logic [6:0]   rd_row0,
  output logic [6:0]   rd_row1,
  input  logic [1:0]   rd_gnt,
  input  logic [511:0] rdata0,
  input  logic [511:0] rdata1,

  output logic         free_valid,
  output logic [4:0]   free_ctx,

  output logic         out_valid,
  output logic [31:0]  out_tag,
  output logic [511:0] out_data,
  input  logic         out_ready
);

  localparam int QUEUE_DEPTH = 4;

  // The skid buffer and the hold register give three flit slots. A pair is read
  // only with a slot in hand, so the read data never has to wait, and three slots
  // cover the loop from a read to the returned slot at one flit per cycle.
  localparam int SLOTS = 3;

  typedef struct packed {
    logic [4:0]  ctx;
    logic [7:0]  table_id;
    logic [15:0] sample;
    logic [3:0]  granules;
    logic [7:0]  written;
    logic        aged;
  } completion_t;

  // completion queue

  completion_t                incoming;
  completion_t                queue [QUEUE_DEPTH];
  completion_t                queue_head;
  completion_t                head;
  logic [QUEUE_DEPTH-1:0]     queue_write_select;
  logic [QUEUE_DEPTH-1:0]     queue_read_select;
  logic [2:0]                 queue_count;
  logic                       queue_empty;
  logic                       head_valid;
  logic                       push;
  logic                       pop;
  logic                       last_done;

  assign incoming = '{ctx: done_ctx, table_id: done_table_id, sample: done_sample, granules: done_granules,
                      written: done_written, aged: done_aged};
  assign queue_empty = queue_count == 3'd0;
  assign done_ready = queue_count != 3'(QUEUE_DEPTH);

  // A completion that is read out whole in the cycle it arrives skips the queue.
  assign push = done_valid & done_ready & ~(queue_empty & last_done);
  assign pop = ~queue_empty & last_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_select <= QUEUE_DEPTH'(1);
      queue_read_select <= QUEUE_DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write_select <= {queue_write_select[QUEUE_DEPTH-2:0], queue_write_select[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        queue_read_select <= {queue_read_select[QUEUE_DEPTH-2:0], queue_read_select[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic entry_clk;

    epc_clock_gate u_gate (
      .clk     (clk),
      .en      (done_valid & done_ready & queue_write_select[k]),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (entry_clk)
    );

    completion_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[k] = stored;
  end

  always_comb begin
    queue_head = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_head = queue_head | ({$bits(completion_t){queue_read_select[k]}} & queue[k]);
    end
  end

  assign head = queue_empty ? incoming : queue_head;
  assign head_valid = ~queue_empty | done_valid;

  // read requests, one pair of positions at a time

  logic [1:0] pair;
  logic       lower_done;
  logic       upper_done;
  logic [1:0] credits;
  logic [1:0] last_pair;
  logic [3:0] granules_less_one;
  logic       active;
  logic       lower_needed;
  logic       upper_needed;
  logic       pair_done;
  logic       transfer;

  assign granules_less_one = head.granules - 4'd1;
  assign last_pair = head.aged ? 2'd0 : granules_less_one[2:1];
  assign active = head_valid & (credits != 2'd0);
  assign lower_needed = ~head.aged & head.written[{pair, 1'b0}] & ~lower_done;
  assign upper_needed = ~head.aged & head.written[{pair, 1'b1}] & ~upper_done;

  assign rd_req = {2{active}} & {upper_needed, lower_needed};
  assign rd_row0 = {head.ctx, pair};
  assign rd_row1 = {head.ctx, pair};

  assign pair_done = active & (~lower_needed | rd_gnt[0]) & (~upper_needed | rd_gnt[1]);
  assign last_done = pair_done & (pair == last_pair);
  assign transfer = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
      lower_done <= 1'b0;
      upper_done <= 1'b0;
      credits <= 2'(SLOTS);
      free_valid <= 1'b0;
    end else begin
      if (last_done) begin
        pair <= '0;
      end else if (pair_done) begin
        pair <= pair + 2'd1;
      end
      lower_done <= ~pair_done & (lower_done | rd_gnt[0]);
      upper_done <= ~pair_done & (upper_done | rd_gnt[1]);
      credits <= credits - 2'(pair_done) + 2'(transfer);
      free_valid <= last_done;
    end
  end

  always_ff @(posedge clk) begin
    free_ctx <= head.ctx;
  end

  // read data stage

  logic          read_lower;
  logic          read_upper;
  logic          read_flit;
  egress_tag_t   read_tag;
  logic [255:0]  lower_rounded;
  logic [255:0]  upper_rounded;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_lower <= 1'b0;
      read_upper <= 1'b0;
      read_flit <= 1'b0;
    end else begin
      read_lower <= rd_gnt[0];
      read_upper <= rd_gnt[1];
      read_flit <= pair_done;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= '{reserved: 4'd0, error: head.aged, last: pair == last_pair, index: pair,
                  table_id: head.table_id, sample: head.sample};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    epc_bf16_round u_lower (
      .fp32 (rdata0[32*lane +: 32]),
      .bf16 (lower_rounded[16*lane +: 16])
    );

    epc_bf16_round u_upper (
      .fp32 (rdata1[32*lane +: 32]),
      .bf16 (upper_rounded[16*lane +: 16])
    );
  end

  // hold register

  // It keeps the first half of a pair until the second arrives, and a whole flit
  // when the skid buffer is full. A whole flit there always leaves before new
  // read data arrives, because the slot count leaves the skid buffer room for it.
  logic         hold_full;
  logic         hold_lower_valid;
  logic         hold_upper_valid;
  logic [255:0] hold_lower;
  logic [255:0] hold_upper;
  egress_tag_t  hold_tag;
  logic         skid_valid;
  logic         skid_ready;
  logic         hold_drain;
  logic         to_hold;
  logic [255:0] lower_half;
  logic [255:0] upper_half;
  logic         buffer_valid;
  egress_tag_t  buffer_tag;
  logic [511:0] buffer_data;

  assign skid_ready = ~skid_valid;
  assign hold_drain = hold_full & skid_ready;
  assign to_hold = hold_full | ~skid_ready;

  assign lower_half = read_lower ? lower_rounded : ({256{hold_lower_valid & ~hold_full}} & hold_lower);
  assign upper_half = read_upper ? upper_rounded : ({256{hold_upper_valid & ~hold_full}} & hold_upper);

  assign buffer_valid = hold_drain | (read_flit & ~to_hold);
  assign buffer_tag = hold_full ? hold_tag : read_tag;
  assign buffer_data = hold_full ? {hold_upper, hold_lower} : {upper_half, lower_half};

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
      hold_lower_valid <= 1'b0;
      hold_upper_valid <= 1'b0;
    end else begin
      hold_full <= (hold_full & ~skid_ready) | (read_flit & to_hold);
      hold_lower_valid <= ~read_flit & ((hold_lower_valid & ~hold_full) | read_lower);
      hold_upper_valid <= ~read_flit & ((hold_upper_valid & ~hold_full) | read_upper);
    end
  end

  logic hold_lower_clk;
  logic hold_upper_clk;

  epc_clock_gate u_hold_lower_gate (
    .clk     (clk),
    .en      (read_lower | (read_flit & to_hold)),
    .scan_en (scan_en),
    .rst     (rst),
    .gclk    (hold_lower_clk)
  );

  epc_clock_gate u_hold_upper_gate (
    .clk     (clk),
    .en      (read_upper | (read_flit & to_hold)),
    .scan_en (scan_en),
    .rst     (rst),
    .gclk    (hold_upper_clk)
  );

  always_ff @(posedge hold_lower_clk) begin
    hold_lower <= lower_half;
    hold_tag <= read_tag;
  end

  always_ff @(posedge hold_upper_clk) begin
    hold_upper <= upper_half;
  end

  // output skid buffer

  egress_tag_t  skid_tag;
  logic [511:0] skid_data;
  logic         main_free;
  logic         main_clk;
  logic         skid_clk;

  assign main_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid | buffer_valid | ~main_free;
      skid_valid <= ~main_free & (skid_valid | buffer_valid);
    end
  end

  epc_clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_free & (skid_valid | buffer_valid)),
    .scan_en (scan_en),
    .rst     (rst),
    .gclk    (main_clk)
  );

  epc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_ready & buffer_valid),
    .scan_en (scan_en),
    .rst     (rst),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_tag <= skid_valid ? skid_tag : buffer_tag;
    out_data <= skid_valid ? skid_data : buffer_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_tag <= buffer_tag;
    skid_data <= buffer_data;
  end

  // checks

`ifndef SYNTHESIS
  // The checks start at the first edge in reset, since the reset pipeline holds any value
  // before it. Their state is local to the process, so a random start state leaves it alone.
  initial begin : check
    automatic bit           armed = 1'b0;
    automatic bit           held = 1'b0;
    automatic logic [31:0]  held_tag;
    automatic logic [511:0] held_data;
    forever begin
      @(posedge clk);
      if (rst !== 1'b0) begin
        armed = armed | (rst === 1'b1);
        held = 1'b0;
      end else if (armed) begin
        if (hold_full & ~skid_ready) begin
          a_hold_room: assert (!(read_lower | read_upper | read_flit))
            else $error("readout: read data arrived while the hold register and skid buffer were full");
        end
        a_slots: assert (32'(credits) + 32'(out_valid) + 32'(skid_valid) + 32'(hold_full) + 32'(read_flit) == SLOTS)
          else $error("readout: flit slots do not add up");
        a_grant_requested: assert ((rd_gnt & ~rd_req) == 2'b00)
          else $error("readout: bank granted without a request");
        if (held) begin
          a_output_stable: assert (out_valid && out_tag == held_tag && out_data == held_data)
            else $error("readout: output flit changed before it was taken");
        end
        held = out_valid & ~out_ready;
        held_tag = out_tag;
        held_data = out_data;
      end
    end
  end
`endif

endmodule
