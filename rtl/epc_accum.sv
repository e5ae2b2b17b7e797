module epc_accum #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                op_valid,
  output logic                op_ready,
  input  logic                op_add,
  input  logic [4:0]          op_ctx,
  input  logic [2:0]          op_position,
  input  logic [32*LANES-1:0] op_data,

  output logic                acc_rd_en,
  output logic                acc_rd_bank,
  output logic [6:0]          acc_rd_row,
  input  logic [32*LANES-1:0] rdata0,
  input  logic [32*LANES-1:0] rdata1,

  output logic                acc_wr_en,
  output logic                acc_wr_bank,
  output logic [6:0]          acc_wr_row,
  output logic [32*LANES-1:0] acc_wr_data,

  output logic                wb_valid,
  output logic [4:0]          wb_ctx
);

  localparam int WIDTH = 32 * LANES;
  localparam int DEPTH = 4;

  // A key is the staging row {ctx, position}: bank = key[0], row in bank = key[7:1].
  logic [7:0] op_key;

  assign op_key = {op_ctx, op_position};

  // in-flight keys, one per cycle after issue
  logic       add1_valid;
  logic [7:0] add1_key;
  logic       add2_valid;
  logic [7:0] add2_key;
  logic       add3_valid;
  logic [7:0] add3_key;
  logic       write_valid;
  logic [7:0] write_key;

  // issue slot
  logic             issue_valid;
  logic             issue_add;
  logic             issue_forward;
  logic [7:0]       issue_key;
  logic [WIDTH-1:0] issue_data;

  // side queue
  logic [DEPTH-1:0] queue_valid;
  logic             queue_add [DEPTH];
  logic [7:0]       queue_key [DEPTH];
  logic [WIDTH-1:0] queue_data [DEPTH];
  logic [DEPTH-1:0] queue_same_older [DEPTH];
  logic [DEPTH-1:0] queue_older [DEPTH];
  logic [3:0]       queue_in_flight [DEPTH];

  // hazard check against the pipeline

  // An add reads its row when nothing for that row is in flight. When the
  // row's latest op is in the last adder stage, the add issues without a read
  // and takes that result from the write-back register one cycle later. An
  // add never issues while the row is one or two stages into the adder, or
  // in the write-back cycle itself, where the read would meet the write.

  // Each queue entry tracks where ops to its own row are in the pipeline
  // (bit 0 first adder stage to bit 3 write-back), so its readiness comes
  // from flops and no key compare sits in front of the issue select.

  logic [DEPTH-1:0] queue_ready;
  logic [DEPTH-1:0] queue_forward;
  logic [3:0]       incoming_in_flight;
  logic             incoming_ready;
  logic             incoming_forward;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_forward[i] = queue_add[i] & queue_in_flight[i][2];
      queue_ready[i] = queue_valid[i] & (queue_same_older[i] == '0) & (~queue_add[i] | (queue_in_flight[i][1:0] == 2'b00 & (queue_in_flight[i][2] | ~queue_in_flight[i][3])));
    end
  end

  assign incoming_in_flight[0] = add1_valid & (add1_key == op_key);
  assign incoming_in_flight[1] = add2_valid & (add2_key == op_key);
  assign incoming_in_flight[2] = add3_valid & (add3_key == op_key);
  assign incoming_in_flight[3] = write_valid & (write_key == op_key);
  assign incoming_forward = op_add & incoming_in_flight[2];
  assign incoming_ready = ~op_add | (incoming_in_flight[1:0] == 2'b00 & (incoming_in_flight[2] | ~incoming_in_flight[3]));

  // issue selection, oldest ready queue entry first

  logic [DEPTH-1:0] queue_pick;
  logic             queue_issue;
  logic [DEPTH-1:0] incoming_match;
  logic             op_accept;
  logic             incoming_issue;
  logic             incoming_enqueue;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] queue_load;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_pick[i] = queue_ready[i] & ((queue_ready & queue_older[i]) == '0);
      incoming_match[i] = queue_valid[i] & (queue_key[i] == op_key);
    end
  end

  assign queue_issue = queue_ready != '0;
  assign op_ready = queue_valid != '1;
  assign op_accept = op_valid & op_ready;
  assign incoming_issue = op_accept & ~queue_issue & (incoming_match == '0) & incoming_ready;
  assign incoming_enqueue = op_accept & ~incoming_issue;

  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!queue_valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  assign queue_load = free_slot & {DEPTH{incoming_enqueue}};

  // side queue state

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= (queue_valid & ~queue_pick) | queue_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_load[i]) begin
        queue_same_older[i] <= queue_valid & ~queue_pick & incoming_match;
        queue_older[i] <= queue_valid & ~queue_pick;
        queue_in_flight[i] <= {incoming_in_flight[2:0], issue_valid & (issue_key == op_key)};
      end else begin
        queue_same_older[i] <= queue_same_older[i] & ~queue_pick;
        queue_older[i] <= queue_older[i] & ~queue_pick;
        queue_in_flight[i] <= {queue_in_flight[i][2:0], issue_valid & (issue_key == queue_key[i])};
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic             entry_clk;
    logic             entry_add;
    logic [7:0]       entry_key;
    logic [WIDTH-1:0] entry_data;

    epc_clock_gate u_gate (
      .clk     (clk),
      .en      (queue_load[i]),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_add <= op_add;
      entry_key <= op_key;
      entry_data <= op_data;
    end

    assign queue_add[i] = entry_add;
    assign queue_key[i] = entry_key;
    assign queue_data[i] = entry_data;
  end

  // issue

  always_comb begin
    issue_add = 1'b0;
    issue_forward = 1'b0;
    issue_key = '0;
    issue_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_add = issue_add | (queue_pick[i] & queue_add[i]);
      issue_forward = issue_forward | (queue_pick[i] & queue_forward[i]);
      issue_key = issue_key | ({8{queue_pick[i]}} & queue_key[i]);
      issue_data = issue_data | ({WIDTH{queue_pick[i]}} & queue_data[i]);
    end
    if (!queue_issue) begin
      issue_add = op_add;
      issue_forward = incoming_forward;
      issue_key = op_key;
      issue_data = op_data;
    end
  end

  assign issue_valid = queue_issue | incoming_issue;

  assign acc_rd_en = issue_valid & issue_add & ~issue_forward;
  assign acc_rd_bank = issue_key[0];
  assign acc_rd_row = issue_key[7:1];

  // adder pipeline control

  logic             add1_add;
  logic             add1_forward;
  logic [WIDTH-1:0] add1_operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      add1_valid <= 1'b0;
      add2_valid <= 1'b0;
      add3_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      add1_valid <= issue_valid;
      add2_valid <= add1_valid;
      add3_valid <= add2_valid;
      write_valid <= add3_valid;
    end
  end

  always_ff @(posedge clk) begin
    add1_key <= issue_key;
    add1_add <= issue_add;
    add1_forward <= issue_forward;
    add1_operand <= issue_data;
    add2_key <= add1_key;
    add3_key <= add2_key;
    write_key <= add3_key;
  end

  // lanes

  // A write adds -0, which returns every operand unchanged apart from the
  // flush of subnormals and NaNs, so first contributions and placements take
  // the same path and latency as sums.

  logic [WIDTH-1:0] stored;

  assign stored = add1_key[0] ? rdata1 : rdata0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] augend;

    always_comb begin
      if (add1_forward) begin
        augend = acc_wr_data[32*lane +: 32];
      end else if (add1_add) begin
        augend = stored[32*lane +: 32];
      end else begin
        augend = 32'h80000000;
      end
    end

    epc_fp32_add u_add (
      .clk (clk),
      .a   (augend),
      .b   (add1_operand[32*lane +: 32]),
      .sum (acc_wr_data[32*lane +: 32])
    );
  end

  // write-back

  assign acc_wr_en = write_valid;
  assign acc_wr_bank = write_key[0];
  assign acc_wr_row = write_key[7:1];
  assign wb_valid = write_valid;
  assign wb_ctx = write_key[7:3];

  // checks

  logic issue_hit;

  assign issue_hit = (add1_valid & (add1_key == issue_key)) | (add2_valid & (add2_key == issue_key)) | (add3_valid & (add3_key == issue_key)) | (write_valid & (write_key == issue_key));

  a_read_after_write_back: assert property (@(posedge clk) disable iff (rst !== 1'b0) acc_rd_en |-> !issue_hit);
  a_forward_source: assert property (@(posedge clk) disable iff (rst !== 1'b0) (issue_valid & issue_forward) |-> (add3_valid & (add3_key == issue_key)));
  a_single_issue: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({queue_pick, incoming_issue}));
  a_accept_once: assert property (@(posedge clk) disable iff (rst !== 1'b0) op_accept |-> (incoming_issue ^ incoming_enqueue));
  a_queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) incoming_enqueue |-> ((queue_load != '0) & ((queue_load & queue_valid) == '0)));
  a_pick_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0) (queue_pick & ~queue_valid) == '0);
  a_ready_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0) (op_valid & !op_ready) |=> op_valid);

endmodule
