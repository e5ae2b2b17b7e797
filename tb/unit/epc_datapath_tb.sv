`timescale 1ns / 1ps

module epc_datapath_tb;

  import epc_fp_reference::*;

  localparam int LANES = 16;
  localparam int WIDTH = 32 * LANES;
  localparam int ROWS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;
  int   seed = 1;

  always #0.5 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // random operands

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // A value from one of several classes that exercise the adder's corners.
  function automatic logic [31:0] random_operand(input logic [31:0] other);
    logic [31:0] value;
    int          kind;

    value = $urandom();
    kind = $urandom_range(1, 12);
    case (kind)
      1: value[30:23] = other[30:23];
      2: value[30:23] = other[30:23] + 8'($urandom_range(0, 2)) - 8'd1;
      3: value[30:23] = other[30:23] - 8'($urandom_range(22, 27));
      4: value = {~other[31], other[30:0]};
      5: value = {~other[31], other[30:0] + 31'($urandom_range(0, 8)) - 31'd4};
      6: value[30:23] = 8'($urandom_range(0, 4));
      7: value[30:23] = 8'($urandom_range(250, 255));
      8: value = {value[31], other[30:23], 23'h7fffff};
      9: value[22:0] = {20'd0, value[2:0]};
      10: value[30:23] = other[30:23] - 8'($urandom_range(1, 3));
      11: value[30:23] = 8'($urandom_range(100, 150));
      default: ;
    endcase
    return value;
  endfunction

  // adder against the reference

  logic [31:0] add_a = 32'd0;
  logic [31:0] add_b = 32'd0;
  logic [31:0] add_sum;

  epc_fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (add_sum)
  );

  logic [95:0] add_expected [$];
  int          add_checked = 0;

  task automatic adder_step(input logic [31:0] a, input logic [31:0] b);
    logic [95:0] entry;

    @(posedge clk);
    #0.1;
    if (add_expected.size() == 3) begin
      entry = add_expected.pop_front();
      add_checked++;
      if (add_sum !== entry[31:0]) begin
        fail($sformatf("add %08x + %08x = %08x, expected %08x", entry[95:64], entry[63:32], add_sum, entry[31:0]));
      end
    end
    add_a = a;
    add_b = b;
    add_expected.push_back({a, b, add(a, b)});
  endtask

  logic [31:0] specials [] = '{
    32'h00000000, 32'h80000000, 32'h00000001, 32'h807fffff, 32'h00400000,
    32'h00800000, 32'h80800000, 32'h00800001, 32'h00ffffff, 32'h80ffffff,
    32'h01000000, 32'h81000000, 32'h7f7fffff, 32'hff7fffff, 32'h7f7ffffe,
    32'h7f000000, 32'hfeffffff, 32'h7f800000, 32'hff800000, 32'h7fc00000,
    32'hffc00000, 32'h7f800001, 32'hffbfffff, 32'h3f800000, 32'hbf800000,
    32'h3f800001, 32'hbf7fffff, 32'h3fffffff, 32'h33800000, 32'h33000000,
    32'h33000001, 32'hb3800000, 32'h34000000, 32'h4b800000, 32'hcb7fffff,
    32'h4b7fffff, 32'h3f7fffff, 32'hbfffffff
  };

  task automatic test_adder(input int count);
    logic [31:0] a;

    foreach (specials[i]) begin
      foreach (specials[j]) begin
        adder_step(specials[i], specials[j]);
      end
    end
    for (int n = 0; n < count; n++) begin
      a = random_word();
      if (n % 2 == 0) begin
        adder_step(a, random_operand(a));
      end else begin
        adder_step(random_operand(a), a);
      end
    end
    repeat (4) begin
      adder_step(32'd0, 32'd0);
    end
    add_expected.delete();
    $display("adder: %0d sums checked", add_checked);
  endtask

  // BF16 rounding against the reference

  logic [31:0] round_in = 32'd0;
  logic [15:0] round_out;

  epc_bf16_round u_round (
    .fp32 (round_in),
    .bf16 (round_out)
  );

  task automatic test_round(input int count);
    logic [31:0] value;
    int          checked;

    checked = 0;
    for (int n = 0; n < count + specials.size() + 6; n++) begin
      if (n < specials.size()) begin
        value = specials[n];
      end else if (n < specials.size() + 6) begin
        value = {n[0], 8'hfe, 7'h7f, 16'h8000 + 16'(n / 2 - specials.size() / 2)};
      end else begin
        value = random_word();
        if (n % 3 == 0) begin
          value[15:0] = 16'h8000;
        end
      end
      round_in = value;
      #0.1;
      checked++;
      if (round_out !== bf16(value)) begin
        fail($sformatf("bf16 of %08x = %04x, expected %04x", value, round_out, bf16(value)));
      end
    end
    $display("bf16: %0d values checked", checked);
  endtask

  // accumulate unit and staging memory

  logic             op_valid = 1'b0;
  logic             op_ready;
  logic             op_add = 1'b0;
  logic [4:0]       op_ctx = 5'd0;
  logic [2:0]       op_position = 3'd0;
  logic [WIDTH-1:0] op_data = '0;
  logic             acc_rd_en;
  logic             acc_rd_bank;
  logic [6:0]       acc_rd_row;
  logic             acc_wr_en;
  logic             acc_wr_bank;
  logic [6:0]       acc_wr_row;
  logic [WIDTH-1:0] acc_wr_data;
  logic             wb_valid;
  logic [4:0]       wb_ctx;
  logic [1:0]       rd_req = 2'b00;
  logic [6:0]       rd_row0 = 7'd0;
  logic [6:0]       rd_row1 = 7'd0;
  logic [1:0]       rd_gnt;
  logic [WIDTH-1:0] rdata0;
  logic [WIDTH-1:0] rdata1;

  epc_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_add      (op_add),
    .op_ctx      (op_ctx),
    .op_position (op_position),
    .op_data     (op_data),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_bank (acc_rd_bank),
    .acc_rd_row  (acc_rd_row),
    .rdata0      (rdata0),
    .rdata1      (rdata1),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_bank (acc_wr_bank),
    .acc_wr_row  (acc_wr_row),
    .acc_wr_data (acc_wr_data),
    .wb_valid    (wb_valid),
    .wb_ctx      (wb_ctx)
  );

  epc_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk         (clk),
    .rst         (rst),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_bank (acc_rd_bank),
    .acc_rd_row  (acc_rd_row),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_bank (acc_wr_bank),
    .acc_wr_row  (acc_wr_row),
    .acc_wr_data (acc_wr_data),
    .rd_req      (rd_req),
    .rd_row0     (rd_row0),
    .rd_row1     (rd_row1),
    .rd_gnt      (rd_gnt),
    .rdata0      (rdata0),
    .rdata1      (rdata1)
  );

  // reference staging contents, updated in the order ops are accepted
  logic [WIDTH-1:0] model_row [ROWS];
  logic [WIDTH-1:0] pending [ROWS][$];
  int               accepted = 0;
  int               written = 0;
  int               cycle = 0;
  int               first_accept = -1;
  int               last_accept = -1;
  int               stall_cycles = 0;
  int               last_write = -1;
  int               queue_peak = 0;

  function automatic logic [WIDTH-1:0] apply(input logic [WIDTH-1:0] row, input logic add_op, input logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] result;

    for (int lane = 0; lane < LANES; lane++) begin
      if (add_op) begin
        result[32*lane +: 32] = add(row[32*lane +: 32], data[32*lane +: 32]);
      end else begin
        result[32*lane +: 32] = flush(data[32*lane +: 32]);
      end
    end
    return result;
  endfunction

  always @(posedge clk) begin
    int key;

    cycle <= cycle + 1;
    if (!rst && $isunknown({op_ready, acc_rd_en, acc_wr_en, wb_valid, rd_gnt})) begin
      fail("control output unknown after reset");
    end
    if (!rst && op_valid && !op_ready) begin
      stall_cycles <= stall_cycles + 1;
    end
    if ($countones(u_accum.queue_valid) > queue_peak) begin
      queue_peak <= $countones(u_accum.queue_valid);
    end
    if (!rst && op_valid && op_ready) begin
      key = {op_ctx, op_position};
      model_row[key] = apply(model_row[key], op_add, op_data);
      pending[key].push_back(model_row[key]);
      accepted <= accepted + 1;
      if (first_accept < 0) begin
        first_accept <= cycle;
      end
      last_accept <= cycle;
    end
    if (!rst && acc_wr_en) begin
      key = {acc_wr_row, acc_wr_bank};
      written <= written + 1;
      last_write <= cycle;
      if (!wb_valid || wb_ctx != acc_wr_row[6:2]) begin
        fail($sformatf("write-back report for key %0d missing or wrong", key));
      end
      if (pending[key].size() == 0) begin
        fail($sformatf("write to key %0d with no op outstanding", key));
      end else if (pending[key].pop_front() !== acc_wr_data) begin
        fail($sformatf("key %0d written out of order or with a wrong sum", key));
      end
    end
  end

  // readout port: holds a request until granted, checks the data a cycle later
  logic [1:0] reader_on = 2'b00;
  logic [1:0] read_check = 2'b00;
  int         read_key [2];
  int         check_key [2];
  int         reads_done = 0;
  int         reads_refused = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_check[bank]) begin
        if ((bank == 0 ? rdata0 : rdata1) !== model_row[check_key[bank]]) begin
          fail($sformatf("readout of key %0d returned wrong data", check_key[bank]));
        end
        reads_done++;
      end
      read_check[bank] <= rd_req[bank] & rd_gnt[bank];
      check_key[bank] <= read_key[bank];
      if (rd_req[bank] & ~rd_gnt[bank]) begin
        reads_refused++;
      end
    end
  end

  task automatic reader_step();
    for (int bank = 0; bank < 2; bank++) begin
      if (!rd_req[bank] || rd_gnt[bank]) begin
        rd_req[bank] = reader_on[bank] && ($urandom_range(0, 1) == 1);
        read_key[bank] = 128 + 2 * $urandom_range(0, 63) + bank;
        if (bank == 0) begin
          rd_row0 = 7'(read_key[bank] >> 1);
        end else begin
          rd_row1 = 7'(read_key[bank] >> 1);
        end
      end
    end
  endtask

  // Drive one op and hold it until accepted; gap idle cycles follow.
  task automatic send_op(input int key, input logic add_op, input logic [WIDTH-1:0] data, input int gap);
    @(posedge clk);
    #0.1;
    reader_step();
    op_valid = 1'b1;
    op_add = add_op;
    op_ctx = 5'(key >> 3);
    op_position = 3'(key);
    op_data = data;
    #0.2;
    while (!op_ready) begin
      @(posedge clk);
      #0.1;
      reader_step();
      #0.2;
    end
    repeat (gap) begin
      @(posedge clk);
      #0.1;
      op_valid = 1'b0;
      reader_step();
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      op_valid = 1'b0;
      reader_step();
    end
  endtask

  function automatic logic [WIDTH-1:0] random_granule(input int special_rate);
    logic [WIDTH-1:0] data;
    logic [31:0]      value;

    for (int lane = 0; lane < LANES; lane++) begin
      value = $urandom();
      value[30:23] = 8'($urandom_range(110, 140));
      if ($urandom_range(0, 99) < special_rate) begin
        value = specials[$urandom_range(0, specials.size() - 1)];
      end
      data[32*lane +: 32] = value;
    end
    return data;
  endfunction

  task automatic drain();
    idle(12);
    for (int key = 0; key < ROWS; key++) begin
      if (pending[key].size() != 0) begin
        fail($sformatf("key %0d has %0d ops never written back", key, pending[key].size()));
      end
    end
  endtask

  // Sends count ops with op_valid held high and returns ops per cycle.
  task automatic measure(input string name, input int pattern_same, input int pattern_other, input int count);
    int start;
    int other;
    int hot;
    real rate;

    start = accepted;
    first_accept = -1;
    stall_cycles = 0;
    queue_peak = 0;
    other = 0;
    hot = 0;
    for (int n = 0; n < count; n++) begin
      if (pattern_same == 0 || (n % (pattern_same + pattern_other)) >= pattern_same) begin
        send_op(other % 64, 1'b1, random_granule(0), 0);
        other = other + 1;
      end else begin
        if (n % (pattern_same + pattern_other) == 0) begin
          hot = (hot + 37) % 64;
        end
        send_op(64 + hot, 1'b1, random_granule(0), 0);
      end
    end
    idle(1);
    rate = real'(accepted - start) / real'(last_accept - first_accept + 1);
    $display("rate %s: %0d ops in %0d cycles, %.3f ops per cycle, %0d stall cycles, side queue peak %0d", name, accepted - start, last_accept - first_accept + 1, rate, stall_cycles, queue_peak);
    drain();
  endtask

  // Dependent adds to one row on an idle unit: edges from the first accept
  // to the last write-back.
  task automatic measure_chain(input int length);
    first_accept = -1;
    for (int n = 0; n < length; n++) begin
      send_op(5, 1'b1, random_granule(0), 0);
    end
    drain();
    $display("chain of %0d adds to one row: last write-back %0d cycles after the first accept", length, last_write - first_accept);
  endtask

  // Ops to a few hot rows, repeats back to back or 1 to 4 cycles apart.
  task automatic random_traffic(input int count, input int hot_count, input int gap_percent);
    int hot_keys [6];
    int key;
    int gap;

    for (int n = 0; n < count; n++) begin
      if (n % 64 == 0) begin
        foreach (hot_keys[i]) begin
          hot_keys[i] = $urandom_range(0, 127);
        end
      end
      if ($urandom_range(0, 3) != 0) begin
        key = hot_keys[$urandom_range(0, hot_count - 1)];
      end else begin
        key = $urandom_range(0, 127);
      end
      gap = ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, 4) : 0;
      send_op(key, $urandom_range(0, 7) != 0, random_granule(2), gap);
    end
    drain();
  endtask

  task automatic read_back_all();
    reader_on = 2'b00;
    idle(2);
    for (int key = 0; key < ROWS; key++) begin
      @(posedge clk);
      #0.1;
      rd_req = 2'b00;
      rd_req[key % 2] = 1'b1;
      read_key[key % 2] = key;
      rd_row0 = 7'(key >> 1);
      rd_row1 = 7'(key >> 1);
    end
    @(posedge clk);
    #0.1;
    rd_req = 2'b00;
    idle(2);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("seed %0d", seed);

    test_round(200000);
    test_adder(400000);

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // every row starts from a write
    for (int key = 0; key < ROWS; key++) begin
      send_op(key, 1'b0, random_granule(5), 0);
    end
    drain();

    measure("all different rows", 0, 1, 2048);
    measure("4 to one row, 12 to others", 4, 12, 2048);
    measure("4 to one row, 8 to others", 4, 8, 2048);
    measure("4 to one row, 4 to others", 4, 4, 2048);

    measure("8 to one row, 8 to others", 8, 8, 2048);
    measure_chain(1);
    measure_chain(4);

    reader_on = 2'b11;
    stall_cycles = 0;
    queue_peak = 0;
    random_traffic(20000, 6, 50);
    random_traffic(20000, 2, 20);
    reader_on = 2'b00;
    read_back_all();

    $display("random traffic: %0d stall cycles, side queue peak %0d", stall_cycles, queue_peak);
    $display("accumulate: %0d ops accepted, %0d written back, %0d readout reads, %0d refused", accepted, written, reads_done, reads_refused);
    if (accepted != written) begin
      fail("ops accepted and written back differ");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
