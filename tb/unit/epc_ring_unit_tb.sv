`timescale 1ps / 10fs

module epc_ring_unit_tb;

  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4302;
  localparam int OK = 0;
  localparam int CORE_RESET = 1;
  localparam int BAD_ADDRESS = 2;
  localparam int NO_RESPONSE = -1;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // clocks with a random phase between them
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  int   seed = 1;
  int   core_phase_ps;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    core_phase_ps = $urandom_range(0, 9999);
    #(core_phase_ps * 1.0);
    forever #434.78 clk_core = ~clk_core;
  end

  always #5000 clk_ring = ~clk_ring;

  // design under test
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         core_rst;
  logic         ring_rst;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         req;
  logic         req_write;
  logic [15:0]  req_address;
  logic [63:0]  req_wdata;
  logic [63:0]  req_desc_lo;
  logic         done;
  logic [1:0]   done_status;
  logic [63:0]  done_rdata;
  logic         core_ready_sync;
  logic         acc_valid;
  logic         acc_write;
  logic [15:0]  acc_address;
  logic [63:0]  acc_wdata;
  logic [63:0]  acc_desc_lo;
  logic         acc_done;
  logic [1:0]   acc_status;
  logic [63:0]  acc_rdata;
  logic         core_ready;
  logic         desc_we;
  logic [7:0]   desc_row;
  logic [127:0] desc_wdata;
  logic [7:0]   cfg_age_limit;
  logic [3:0]   rx_drop = '0;
  logic [3:0]   slice_drop = '0;
  logic [3:0]   slice_age_free = '0;
  logic [23:0]  slice_occupancy = '0;

  epc_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_rst)
  );

  epc_reset_sync u_ring_reset (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .rst   (ring_rst)
  );

  epc_ring_node u_ring_node (
    .clk             (clk_ring),
    .rst             (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .req             (req),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .req_desc_lo     (req_desc_lo),
    .done            (done),
    .done_status     (done_status),
    .done_rdata      (done_rdata),
    .core_ready_sync (core_ready_sync)
  );

  epc_ring_cdc u_ring_cdc (
    .clk_ring        (clk_ring),
    .ring_rst        (ring_rst),
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .req             (req),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .req_desc_lo     (req_desc_lo),
    .done            (done),
    .done_status     (done_status),
    .done_rdata      (done_rdata),
    .core_ready_sync (core_ready_sync),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_address     (acc_address),
    .acc_wdata       (acc_wdata),
    .acc_desc_lo     (acc_desc_lo),
    .acc_done        (acc_done),
    .acc_status      (acc_status),
    .acc_rdata       (acc_rdata),
    .core_ready      (core_ready)
  );

  epc_regs u_regs (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_address     (acc_address),
    .acc_wdata       (acc_wdata),
    .acc_desc_lo     (acc_desc_lo),
    .acc_done        (acc_done),
    .acc_status      (acc_status),
    .acc_rdata       (acc_rdata),
    .desc_we         (desc_we),
    .desc_row        (desc_row),
    .desc_wdata      (desc_wdata),
    .core_ready      (core_ready),
    .cfg_age_limit   (cfg_age_limit),
    .rx_drop         (rx_drop),
    .slice_drop      (slice_drop),
    .slice_age_free  (slice_age_free),
    .slice_occupancy (slice_occupancy)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // edge counters
  int ring_edge = 0;
  int core_edge = 0;

  always @(posedge clk_ring) ring_edge <= ring_edge + 1;
  always @(posedge clk_core) core_edge <= core_edge + 1;

  // ring output monitor: each word with the label of the edge that samples it
  logic [63:0] out_words [$];
  int          out_labels [$];

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      out_words.push_back(ring_out_data);
      out_labels.push_back(ring_edge);
    end
  end

  // control outputs must be known once both resets have run
  bit control_checked = 1'b0;

  always @(posedge clk_ring) begin
    if (control_checked) begin
      if ($isunknown({ring_out_valid, req, done, core_ready_sync, ring_rst})) begin
        check(1'b0, "unknown ring-side control output");
      end
    end
  end

  always @(posedge clk_core) begin
    if (control_checked) begin
      if ($isunknown({acc_valid, acc_done, desc_we, core_ready, cfg_age_limit, core_rst})) begin
        check(1'b0, "unknown core-side control output");
      end
    end
  end

  // descriptor copy and write log
  logic [127:0] desc_mem [256];
  int           desc_writes = 0;
  int           desc_nonzero_writes = 0;

  always @(posedge clk_core) begin
    if (desc_we === 1'b1) begin
      desc_mem[desc_row] <= desc_wdata;
      desc_writes++;
      if (desc_wdata != '0) begin
        desc_nonzero_writes++;
      end
    end
  end

  // event pulses and the counts the design must hold
  bit          pulses_on = 1'b0;
  int unsigned pulse_percent = 30;
  logic [31:0] expected_count [12];
  logic [11:0] pulse_now;

  initial begin
    foreach (expected_count[i]) expected_count[i] = '0;
  end

  always @(posedge clk_core) begin
    pulse_now = {slice_age_free, slice_drop, rx_drop};
    if (core_rst !== 1'b0) begin
      foreach (expected_count[i]) expected_count[i] = '0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (pulse_now[i] && expected_count[i] != 32'hFFFF_FFFF) begin
          expected_count[i] = expected_count[i] + 1;
        end
      end
    end
    #1;
    for (int i = 0; i < 12; i++) begin
      pulse_now[i] = pulses_on && ($urandom_range(0, 99) < pulse_percent);
    end
    rx_drop = pulse_now[3:0];
    slice_drop = pulse_now[7:4];
    slice_age_free = pulse_now[11:8];
  end

  // ring master
  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  // drives one word for the next edge and returns that edge's label
  task automatic drive_word(input bit valid, input logic [63:0] data, output int label);
    @(posedge clk_ring);
    #100;
    ring_in_valid = valid;
    ring_in_data = data;
    label = ring_edge;
    @(posedge clk_ring);
    #100;
    ring_in_valid = 1'b0;
  endtask

  function automatic logic [63:0] request_header(input bit write, input int hops, input logic [15:0] address,
                                                 input logic [35:0] reserved = '0);
    return {1'b0, write, 6'(hops), 4'd0, reserved, address};
  endfunction

  // sends a header and its payload in consecutive cycles; returns the header's label
  task automatic send_packet(input logic [63:0] header, input logic [63:0] payload, output int label);
    @(posedge clk_ring);
    #100;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    label = ring_edge;
    @(posedge clk_ring);
    #100;
    ring_in_data = payload;
    @(posedge clk_ring);
    #100;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom();
  endtask

  task automatic get_word(input int timeout, output bit found, output logic [63:0] data, output int label);
    int start;
    start = ring_edge;
    found = 1'b0;
    while (out_words.size() == 0 && ring_edge - start < timeout) begin
      @(posedge clk_ring);
      #1;
    end
    if (out_words.size() != 0) begin
      found = 1'b1;
      data = out_words.pop_front();
      label = out_labels.pop_front();
    end
  endtask

  // a ring reset may cut a response between its two words
  bit reset_in_flight = 1'b0;

  // one access; status NO_RESPONSE when nothing returns within the timeout
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [63:0] wdata,
                             output int status, output logic [63:0] rdata, output int latency,
                             input int timeout = 200);
    int          header_label;
    int          label;
    int          payload_label;
    bit          found;
    logic [63:0] header;
    logic [63:0] request;
    logic [35:0] reserved;

    reserved = {$urandom(), 4'($urandom())};
    request = request_header(write, 0, address, reserved);
    send_packet(request, wdata, header_label);
    get_word(timeout, found, header, label);
    status = NO_RESPONSE;
    latency = -1;
    rdata = 'x;
    if (!found) begin
      return;
    end
    check(header[63] && header[62] == write && header[61:56] == 0 && header[51:0] == request[51:0] &&
          header[55:54] == 0, $sformatf("response header fields %h for request %h", header, request));
    status = int'(header[53:52]);
    latency = label - header_label;
    get_word(2, found, rdata, payload_label);
    if (!found && reset_in_flight) begin
      status = NO_RESPONSE;
      return;
    end
    check(found && payload_label == label + 1, "response payload follows its header");
    if (write) begin
      check(rdata == wdata, $sformatf("write response echoes the data (%h, %h)", rdata, wdata));
    end else if (status != OK) begin
      check(rdata == '0, "a failed read returns zero");
    end
  endtask

  task automatic expect_access(input bit write, input logic [15:0] address, input logic [63:0] wdata,
                               input int expected_status, output logic [63:0] rdata);
    int status;
    int latency;
    ring_access(write, address, wdata, status, rdata, latency);
    check(status == expected_status, $sformatf("%s 0x%04h: status %0d, expected %0d",
          write ? "write" : "read", address, status, expected_status));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [63:0] value);
    logic [63:0] rdata;
    expect_access(1'b0, address, $urandom(), OK, rdata);
    check(rdata === value, $sformatf("read 0x%04h gave %h, expected %h", address, rdata, value));
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    ring_idle(cycles);
    check(out_words.size() == 0, what);
    out_words.delete();
    out_labels.delete();
  endtask

  // resets at their minimum length
  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    rst_ring_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #100;
    rst_ring_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int start;
    start = ring_edge;
    while (core_ready_sync !== 1'b1 && ring_edge - start < 1000) @(posedge clk_ring);
    ring_idle(2);
  endtask

  // register model
  logic [63:0] model_scratch = '0;
  logic [63:0] model_desc_lo = '0;
  logic [7:0]  model_ctrl = '0;

  task automatic check_registers(input string when);
    logic [63:0] rdata;
    expect_read(16'h0000, ID_VALUE);
    expect_read(16'h0001, 64'd1);
    expect_read(16'h0002, model_scratch);
    expect_read(16'h0100, {56'd0, model_ctrl});
    check(cfg_age_limit == model_ctrl, {"age limit output ", when});
    for (int n = 0; n < 4; n++) begin
      expect_read(16'h0110 + 16'(n), {32'd0, expected_count[n]});
      expect_read(16'h0120 + 16'(n), {32'd0, expected_count[4 + n]});
      expect_read(16'h0130 + 16'(n), {32'd0, expected_count[8 + n]});
      expect_read(16'h0140 + 16'(n), {58'd0, slice_occupancy[6*n +: 6]});
    end
  endtask

  task automatic settle_pulses();
    pulses_on = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  // register map and status codes
  logic [15:0] read_only [7] = '{16'h0000, 16'h0001, 16'h0110, 16'h0113, 16'h0121, 16'h0132, 16'h0143};
  logic [15:0] write_only [6] = '{16'h1000, 16'h1001, 16'h11FE, 16'h11FF, 16'h1024, 16'h1025};
  logic [15:0] unmapped [17] = '{16'h0003, 16'h0004, 16'h00FF, 16'h0101, 16'h0104, 16'h0114, 16'h0118,
                                 16'h0124, 16'h0134, 16'h0144, 16'h0150, 16'h0200, 16'h0FFF, 16'h1200,
                                 16'h2001, 16'h8000, 16'hFFFF};

  task automatic test_register_map();
    logic [63:0] rdata;
    logic [63:0] value;

    $display("test: register map");
    check_registers("after reset");

    value = {$urandom(), $urandom()};
    expect_access(1'b1, 16'h0002, value, OK, rdata);
    model_scratch = value;
    expect_read(16'h0002, value);

    value = {$urandom(), $urandom()};
    expect_access(1'b1, 16'h0100, value, OK, rdata);
    model_ctrl = value[7:0];
    expect_read(16'h0100, {56'd0, value[7:0]});
    repeat (3) @(posedge clk_core);
    check(cfg_age_limit == value[7:0], "age limit follows CTRL");

    // wrong access types and unmapped addresses
    foreach (read_only[i]) begin
      expect_access(1'b1, read_only[i], $urandom(), BAD_ADDRESS, rdata);
    end
    foreach (write_only[i]) begin
      expect_access(1'b0, write_only[i], $urandom(), BAD_ADDRESS, rdata);
    end
    foreach (unmapped[i]) begin
      expect_access(1'b0, unmapped[i], $urandom(), BAD_ADDRESS, rdata);
      expect_access(1'b1, unmapped[i], $urandom(), BAD_ADDRESS, rdata);
    end
    check_registers("after bad accesses");
  endtask

  // counters and occupancy
  task automatic test_counters();
    $display("test: counters");
    slice_occupancy = $urandom();
    pulses_on = 1'b1;
    pulse_percent = 40;
    ring_idle(30);
    settle_pulses();
    check_registers("after pulses");

    // reads while the counters move return whole values
    pulses_on = 1'b1;
    for (int k = 0; k < 12; k++) begin
      logic [31:0] count_before;
      logic [63:0] rdata;
      int          index;
      index = k;
      count_before = expected_count[index];
      expect_access(1'b0, 16'h0110 + 16'((index / 4) << 4) + 16'(index % 4), $urandom(), OK, rdata);
      check(rdata[63:32] == 0 && rdata[31:0] >= count_before && rdata[31:0] <= expected_count[index],
            $sformatf("counter %0d read %h while counting, between %h and %h", index, rdata, count_before,
                      expected_count[index]));
    end
    settle_pulses();
    check_registers("after reads while counting");

    // saturation
    for (int k = 0; k < 12; k++) begin
      force_count(k, 32'hFFFF_FFFA);
      expected_count[k] = 32'hFFFF_FFFA;
    end
    pulses_on = 1'b1;
    pulse_percent = 100;
    repeat (20) @(posedge clk_core);
    settle_pulses();
    foreach (expected_count[i]) check(expected_count[i] == 32'hFFFF_FFFF, "bench saturated");
    check_registers("after saturation");
    pulse_percent = 30;
  endtask

  task automatic force_count(input int index, input logic [31:0] value);
    @(negedge clk_core);
    case (index)
      0: u_regs.counter[0].count_q = value;
      1: u_regs.counter[1].count_q = value;
      2: u_regs.counter[2].count_q = value;
      3: u_regs.counter[3].count_q = value;
      4: u_regs.counter[4].count_q = value;
      5: u_regs.counter[5].count_q = value;
      6: u_regs.counter[6].count_q = value;
      7: u_regs.counter[7].count_q = value;
      8: u_regs.counter[8].count_q = value;
      9: u_regs.counter[9].count_q = value;
      10: u_regs.counter[10].count_q = value;
      default: u_regs.counter[11].count_q = value;
    endcase
  endtask

  // descriptors
  task automatic load_descriptor(input int table_id, input logic [127:0] value, input int expected_status);
    logic [63:0] rdata;
    expect_access(1'b1, 16'h1000 + 16'(2 * table_id), value[63:0], OK, rdata);
    model_desc_lo = value[63:0];
    expect_access(1'b1, 16'h1000 + 16'(2 * table_id + 1), value[127:64], expected_status, rdata);
  endtask

  task automatic test_descriptors();
    int          writes_before;
    logic [127:0] value;
    int          table_id;

    $display("test: descriptors");
    for (int k = 0; k < 12; k++) begin
      table_id = (k < 2) ? k * 255 : $urandom_range(0, 255);
      value = {$urandom(), $urandom(), $urandom(), $urandom()};
      writes_before = desc_writes;
      load_descriptor(table_id, value, OK);
      repeat (3) @(posedge clk_core);
      check(desc_writes == writes_before + 1, "one descriptor write for each DESC_HI");
      check(desc_mem[table_id] == value, $sformatf("descriptor %0d holds %h", table_id, desc_mem[table_id]));
    end

    // DESC_LO of another table serves as well, and a second DESC_HI reuses it
    value = {$urandom(), $urandom(), $urandom(), $urandom()};
    begin
      logic [63:0] rdata;
      expect_access(1'b1, 16'h1000 + 16'(2 * 17), value[63:0], OK, rdata);
      model_desc_lo = value[63:0];
      expect_access(1'b1, 16'h1000 + 16'(2 * 40 + 1), value[127:64], OK, rdata);
      expect_access(1'b1, 16'h1000 + 16'(2 * 41 + 1), ~value[127:64], OK, rdata);
    end
    repeat (3) @(posedge clk_core);
    check(desc_mem[40] == value, "DESC_LO of another table");
    check(desc_mem[41] == {~value[127:64], value[63:0]}, "DESC_LO kept for a second DESC_HI");
  endtask

  // hop forwarding and responses passing through
  task automatic test_forwarding();
    logic [63:0] header;
    logic [63:0] payload;
    logic [63:0] data;
    int          label;
    int          out_label;
    bit          found;

    $display("test: forwarding");
    for (int k = 0; k < 40; k++) begin
      int hops;
      hops = (k < 2) ? 62 * k + 1 : $urandom_range(1, 63);
      header = {1'b0, 1'($urandom()), 6'(hops), 4'($urandom()), $urandom(), 4'($urandom()), 16'($urandom())};
      payload = {$urandom(), $urandom()};
      send_packet(header, payload, label);
      get_word(4, found, data, out_label);
      check(found && data == {header[63:62], 6'(hops - 1), header[55:0]} && out_label == label + 1,
            $sformatf("request with %0d hops forwarded with one less, one cycle later", hops));
      get_word(4, found, data, out_label);
      check(found && data == payload && out_label == label + 2, "forwarded payload unchanged");
    end

    for (int k = 0; k < 20; k++) begin
      header = {1'b1, 1'($urandom()), 6'($urandom()), 4'($urandom()), $urandom(), 4'($urandom()),
                16'($urandom())};
      if (k == 0) header[61:56] = 0;
      payload = {$urandom(), $urandom()};
      send_packet(header, payload, label);
      get_word(4, found, data, out_label);
      check(found && data == header && out_label == label + 1, "response forwarded unchanged");
      get_word(4, found, data, out_label);
      check(found && data == payload && out_label == label + 2, "response payload forwarded unchanged");
    end

    // back-to-back packets with no gap
    begin
      logic [63:0] words [8];
      logic [63:0] expected [8];
      int          first;
      for (int k = 0; k < 8; k += 2) begin
        words[k] = {1'b0, 1'b0, 6'($urandom_range(1, 63)), 56'({$urandom(), $urandom()})};
        if (k == 4) words[k][63] = 1'b1;
        words[k + 1] = {$urandom(), $urandom()};
        expected[k] = words[k][63] ? words[k] : {words[k][63:62], words[k][61:56] - 6'd1, words[k][55:0]};
        expected[k + 1] = words[k + 1];
      end
      @(posedge clk_ring);
      #100;
      first = ring_edge;
      for (int k = 0; k < 8; k++) begin
        ring_in_valid = 1'b1;
        ring_in_data = words[k];
        @(posedge clk_ring);
        #100;
      end
      ring_in_valid = 1'b0;
      for (int k = 0; k < 8; k++) begin
        get_word(4, found, data, out_label);
        check(found && data == expected[k] && out_label == first + k + 1, "back-to-back forwarding");
      end
    end

    // a lone header for the node is dropped, and the next access works
    drive_word(1'b1, request_header(1'b0, 0, 16'h0000), label);
    expect_quiet(10, "lone header dropped without an answer");
    expect_read(16'h0000, ID_VALUE);
  endtask

  // words that arrive while the node holds a request
  task automatic test_busy();
    logic [63:0] header;
    logic [63:0] payload;
    logic [63:0] data;
    logic [63:0] request;
    int          label;
    int          other_label;
    int          out_label;
    bit          found;

    $display("test: words while busy");
    // a request for the node and one for a later node, both while a core read is held
    for (int k = 0; k < 2; k++) begin
      request = request_header(1'b0, 0, 16'h0100);
      header = request_header(1'b1, k == 0 ? 0 : 5, 16'h0002);
      payload = {$urandom(), $urandom()};
      fork
        send_packet(request, 64'd0, label);
        begin
          repeat (3) @(posedge clk_ring);
          send_packet(header, payload, other_label);
        end
      join
      get_word(4, found, data, out_label);
      check(found && out_label == other_label + 1 &&
            data == (k == 0 ? header : {header[63:62], 6'd4, header[55:0]}),
            "request arriving while busy forwarded and not answered");
      get_word(4, found, data, out_label);
      check(found && data == payload, "its payload forwarded");
      get_word(40, found, data, out_label);
      check(found && data[63] && data[53:52] == OK && data[15:0] == 16'h0100, "held request answered");
      get_word(4, found, data, out_label);
      check(found && data == {56'd0, model_ctrl}, "held request's payload");
      expect_quiet(10, "nothing more after the busy test");
      check(u_regs.ctrl_q == model_ctrl, "scratch write while busy did not reach CTRL");
    end
    expect_read(16'h0002, model_scratch);

    // a response waits for a gap in a stream of forwarded words
    for (int length = 4; length <= 16; length += 4) begin
      logic [63:0] words [16];
      int          first;
      int          response_label;
      foreach (words[i]) words[i] = {1'b1, 63'({$urandom(), $urandom()})};
      fork
        send_packet(request_header(1'b0, 0, 16'h0100), 64'd0, label);
        begin
          repeat (4) @(posedge clk_ring);
          #100;
          first = ring_edge;
          for (int k = 0; k < length; k++) begin
            ring_in_valid = 1'b1;
            ring_in_data = words[k];
            @(posedge clk_ring);
            #100;
          end
          ring_in_valid = 1'b0;
        end
      join
      for (int k = 0; k < length; k++) begin
        get_word(4, found, data, out_label);
        check(found && data == words[k] && out_label == first + 1 + k, $sformatf("stream word %0d of %0d forwarded around a held request: %h at %0d, first %0d", k, length, data, out_label, first));
      end
      get_word(40, found, data, response_label);
      check(found && data[63] && data[53:52] == OK && data[15:0] == 16'h0100, "response after the stream");
      check(length < 6 || response_label == first + length + 1, "response takes the first free cycle");
      get_word(4, found, data, out_label);
      check(found && data == {56'd0, model_ctrl} && out_label == response_label + 1, "its payload");
      expect_quiet(6, "stream test quiet");
    end

    // words that arrive with the response payload leave one cycle late
    for (int burst = 1; burst <= 3; burst++) begin
      logic [63:0] words [3];
      int          response_label;
      foreach (words[i]) words[i] = {1'b1, 63'({$urandom(), $urandom()})};
      fork
        send_packet(request_header(1'b0, 0, 16'h0100), 64'd0, label);
        begin
          // wait for the response header on ring_out, then send so that the first word
          // meets the response payload
          while (!(ring_out_valid === 1'b1 && ring_out_data[63] && ring_out_data[15:0] == 16'h0100)) begin
            @(posedge clk_ring);
            #100;
          end
          for (int k = 0; k < burst; k++) begin
            ring_in_valid = 1'b1;
            ring_in_data = words[k];
            @(posedge clk_ring);
            #100;
          end
          ring_in_valid = 1'b0;
        end
      join
      get_word(40, found, data, response_label);
      check(found && data[63] && data[53:52] == OK, "collision response header");
      get_word(4, found, data, out_label);
      check(found && out_label == response_label + 1 && data == {56'd0, model_ctrl},
            "collision response payload in place");
      for (int k = 0; k < burst; k++) begin
        get_word(4, found, data, out_label);
        check(found && data == words[k] && out_label == response_label + 2 + k,
              $sformatf("word %0d of %0d behind the response leaves one cycle late", k, burst));
      end
      expect_quiet(6, "collision test quiet");
      // one-cycle forwarding again after the gap
      drive_word(1'b1, {1'b1, 63'd5}, label);
      get_word(4, found, data, out_label);
      check(found && out_label == label + 1, "one-cycle forwarding after a collision");
      get_word(2, found, data, out_label);
      check(!found, "no extra word");
    end
  endtask

  // latency of the two kinds of access
  int ring_latency_min = 1000;
  int ring_latency_max = 0;
  int core_latency_min = 1000;
  int core_latency_max = 0;

  task automatic test_latency();
    int          status;
    int          latency;
    logic [63:0] rdata;

    $display("test: latency");
    for (int k = 0; k < 40; k++) begin
      ring_access(k % 2, 16'h0002, model_scratch, status, rdata, latency);
      check(status == OK, "scratch access");
      if (latency < ring_latency_min) ring_latency_min = latency;
      if (latency > ring_latency_max) ring_latency_max = latency;
      ring_idle($urandom_range(0, 3));
      #($urandom_range(0, 999) * 1.0);
      ring_access(k % 2, 16'h0100, {56'd0, model_ctrl}, status, rdata, latency);
      check(status == OK, "CTRL access");
      if (latency < core_latency_min) core_latency_min = latency;
      if (latency > core_latency_max) core_latency_max = latency;
      #($urandom_range(0, 999) * 1.0);
    end
    check(ring_latency_min == 2 && ring_latency_max == 2, "ring register latency is two cycles");
  endtask

  // core reset at each point of a core access
  logic [31:0] expected_count_snapshot [4];
  int          outcome [2][3][3];

  task automatic core_access_with_reset(input int kind, input int delay_ps, input bit also_ring);
    int          status;
    int          latency;
    int          header_label;
    logic [63:0] rdata;
    logic [63:0] value;
    logic [15:0] address;
    bit          write;
    int          nonzero_before;
    int          table_id;

    table_id = $urandom_range(0, 255);
    case (kind)
      0: begin
        write = 1'b1;
        address = 16'h0100;
        value = {56'd0, model_ctrl ^ 8'($urandom_range(1, 255))};
      end
      1: begin
        write = 1'b0;
        address = 16'h0110 + 16'($urandom_range(0, 3));
        value = '0;
      end
      default: begin
        write = 1'b1;
        address = 16'h1000 + 16'(2 * table_id + 1);
        value = {$urandom(), $urandom()};
      end
    endcase
    nonzero_before = desc_nonzero_writes;

    reset_in_flight = also_ring;
    fork
      ring_access(write, address, value, status, rdata, latency, 60);
      begin
        #(delay_ps * 1.0);
        fork
          core_reset_pulse();
          if (also_ring) begin
            ring_reset_pulse();
          end
        join
      end
    join

    reset_in_flight = 1'b0;
    outcome[also_ring][kind][status == OK ? 0 : status == CORE_RESET ? 1 : 2]++;
    if (also_ring) begin
      check(status == NO_RESPONSE || status == OK || status == CORE_RESET,
            $sformatf("both resets at %0d ps: status %0d", delay_ps, status));
    end else begin
      check(status == OK || status == CORE_RESET,
            $sformatf("core reset at %0d ps into a %s: status %0d", delay_ps, write ? "write" : "read", status));
      if (kind == 1 && status == OK) begin
        check(rdata == {32'd0, expected_count_snapshot[address[1:0]]},
              $sformatf("counter read cut by core reset returned %h, not %h", rdata,
                        expected_count_snapshot[address[1:0]]));
      end
    end
    out_words.delete();
    out_labels.delete();
    if (also_ring) begin
      ring_idle(6);
    end

    // CORE_RESET until the sweep has ended, then OK
    begin
      int first_ok;
      int refused;
      refused = 0;
      first_ok = 0;
      while (!first_ok) begin
        logic [63:0] poll_data;
        int          poll_status;
        ring_access(1'b0, 16'h0100, 64'd0, poll_status, poll_data, latency);
        if (poll_status == OK) begin
          first_ok = 1;
          check(u_regs.core_ready === 1'b1, "OK only once the sweep has ended");
          check(poll_data == 0, "CTRL cleared by the core reset");
        end else begin
          check(poll_status == CORE_RESET, $sformatf("CORE_RESET while sweeping, got %0d", poll_status));
          refused++;
        end
        if (refused > 200) begin
          check(1'b0, "core never ready after reset");
          break;
        end
      end
    end
    model_ctrl = '0;
    repeat (4) @(posedge clk_core);
    check(desc_nonzero_writes <= nonzero_before + 1, "descriptor write done at most once");
    if (kind == 2) begin
      check(desc_mem[table_id] == '0, "descriptor swept after the core reset");
    end
    foreach (desc_mem[i]) begin
      if (desc_mem[i] != '0) begin
        check(1'b0, $sformatf("row %0d not swept", i));
        break;
      end
    end
    if (also_ring) begin
      model_scratch = '0;
      model_desc_lo = '0;
      wait_core_ready();
    end
    expect_read(16'h0001, 64'd1);
  endtask

  task automatic test_core_reset_sweep(input bit also_ring);
    int step_ps;
    $display("test: core reset%s in each cycle of an access", also_ring ? " with ring reset" : "");
    step_ps = 870;
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 110000; delay += step_ps * (kind == 0 ? 1 : 3)) begin
        if (kind == 1) begin
          // give the counters known values
          pulses_on = 1'b1;
          pulse_percent = 50;
          repeat ($urandom_range(2, 10)) @(posedge clk_core);
          settle_pulses();
          for (int n = 0; n < 4; n++) expected_count_snapshot[n] = expected_count[n];
        end
        core_access_with_reset(kind, delay + $urandom_range(0, 800), also_ring);
      end
    end
  endtask

  // ring reset at each point of a core access
  task automatic test_ring_reset_sweep();
    $display("test: ring reset in each cycle of an access");
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay < 120000; delay += 1700) begin
        int          status;
        int          latency;
        logic [63:0] rdata;
        logic [63:0] value;
        logic [15:0] address;
        int          writes_before;
        int          table_id;
        logic [63:0] desc_lo_before;

        table_id = $urandom_range(0, 255);
        value = {$urandom(), $urandom()};
        if (kind == 0) begin
          address = 16'h0100;
        end else begin
          address = 16'h1000 + 16'(2 * table_id + 1);
        end
        writes_before = desc_writes;
        desc_lo_before = model_desc_lo;
        reset_in_flight = 1'b1;
        fork
          ring_access(1'b1, address, value, status, rdata, latency, 60);
          begin
            #((delay + $urandom_range(0, 1600)) * 1.0);
            ring_reset_pulse();
          end
        join
        reset_in_flight = 1'b0;
        ring_idle(12);
        out_words.delete();
        out_labels.delete();
        model_scratch = '0;
        model_desc_lo = '0;

        // the access took effect once or not at all
        if (kind == 0) begin
          logic [63:0] ctrl;
          expect_access(1'b0, 16'h0100, 64'd0, OK, ctrl);
          check(ctrl[7:0] == value[7:0] || ctrl[7:0] == model_ctrl,
                $sformatf("CTRL after ring reset is %h", ctrl));
          if (status == OK) begin
            check(ctrl[7:0] == value[7:0], "answered write took effect");
          end
          model_ctrl = ctrl[7:0];
        end else begin
          check(desc_writes <= writes_before + 1, "descriptor written at most once");
          if (desc_writes == writes_before + 1) begin
            check(desc_mem[table_id] == {value, desc_lo_before}, "descriptor write intact");
          end
          if (status == OK) begin
            check(desc_writes == writes_before + 1, "answered descriptor write took effect");
          end
        end
        expect_read(16'h0002, 64'd0);
        expect_read(16'h0001, 64'd1);
        // nothing left over reaches the core later
        writes_before = desc_writes;
        ring_idle(20);
        check(desc_writes == writes_before, "no late descriptor write");
        check(u_regs.ctrl_q == model_ctrl, "no late CTRL write");
      end
    end
  endtask

  // the first edge that the node handles after a ring reset
  task automatic test_ring_release();
    int          label;
    int          out_label;
    bit          found;
    logic [63:0] data;

    $display("test: first words after a ring reset");
    for (int edge_index = 1; edge_index <= 7; edge_index++) begin
      for (int kind = 0; kind < 2; kind++) begin
        @(posedge clk_ring);
        #100;
        rst_ring_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        #2000;
        rst_ring_n = 1'b1;
        // edge 1 is the first that samples the reset high
        repeat (edge_index - 1) @(posedge clk_ring);
        #100;
        out_words.delete();
        out_labels.delete();
        ring_in_valid = 1'b1;
        label = ring_edge;
        if (kind == 0) begin
          ring_in_data = request_header(1'b0, 0, 16'h0000);
          @(posedge clk_ring);
          #100;
          ring_in_data = {1'b1, 63'd9};
        end else begin
          ring_in_data = {1'b1, 63'd77};
        end
        @(posedge clk_ring);
        #100;
        ring_in_valid = 1'b0;
        get_word(6, found, data, out_label);
        if (kind == 0 && edge_index == 5) begin
          // the payload comes at the sixth edge and is taken as a header
          check(found && data == {1'b1, 63'd9} && out_label == label + 2,
                "header at the fifth edge ignored, next word handled");
        end else if (edge_index <= 5) begin
          check(!found, $sformatf("word at edge %0d after the ring reset ignored", edge_index));
        end else if (kind == 0) begin
          check(found && data[63] && data[53:52] == OK && out_label == label + 2,
                $sformatf("request at edge %0d after the ring reset answered", edge_index));
          get_word(2, found, data, out_label);
          check(found && data == ID_VALUE, "ID read right after the ring reset");
        end else begin
          check(found && data == {1'b1, 63'd77} && out_label == label + 1,
                $sformatf("word at edge %0d after the ring reset forwarded", edge_index));
        end
        expect_quiet(4, "ring release quiet");
      end
    end
    model_scratch = '0;
    model_desc_lo = '0;
  endtask

  // a ring reset acts at the third edge after its fall
  task automatic test_ring_assert();
    int          fall_label;
    int          first;
    int          last_label;
    bit          found;
    logic [63:0] data;
    int          out_label;

    $display("test: ring reset assertion during a stream");
    for (int offset = 0; offset < 3; offset++) begin
      @(posedge clk_ring);
      #100;
      first = ring_edge;
      fork
        begin
          for (int k = 0; k < 12; k++) begin
            ring_in_valid = 1'b1;
            ring_in_data = {1'b1, 63'(k)};
            @(posedge clk_ring);
            #100;
          end
          ring_in_valid = 1'b0;
        end
        begin
          repeat (4 + offset) @(posedge clk_ring);
          #(1000 + 2000 * offset);
          fall_label = ring_edge;
          rst_ring_n = 1'b0;
        end
      join
      repeat (RING_RESET_CYCLES) @(posedge clk_ring);
      #100;
      rst_ring_n = 1'b1;
      last_label = -1;
      do begin
        get_word(2, found, data, out_label);
        if (found) begin
          check(data == {1'b1, 63'(out_label - first - 1)}, "stream word before the ring reset");
          last_label = out_label;
        end
      end while (found);
      check(last_label == fall_label + 2, $sformatf("last word out at %0d, reset fell after %0d", last_label,
                                                   fall_label));
      ring_idle(8);
    end
    model_scratch = '0;
    model_desc_lo = '0;
  endtask

  // ring reset alone keeps the core, core reset alone keeps the ring
  task automatic test_reset_domains();
    logic [63:0] rdata;
    logic [63:0] value;

    $display("test: each reset alone");
    value = {$urandom(), $urandom()};
    expect_access(1'b1, 16'h0002, value, OK, rdata);
    model_scratch = value;
    expect_access(1'b1, 16'h1000, value, OK, rdata);
    model_desc_lo = value;
    expect_access(1'b1, 16'h0100, 64'h5A, OK, rdata);
    model_ctrl = 8'h5A;
    load_descriptor(9, {$urandom(), $urandom(), value}, OK);
    pulses_on = 1'b1;
    repeat (50) @(posedge clk_core);
    settle_pulses();

    // ring reset: counters, CTRL and descriptors stay
    ring_reset_pulse();
    model_scratch = '0;
    model_desc_lo = '0;
    ring_idle(8);
    check_registers("after a ring reset alone");
    expect_access(1'b1, 16'h1000 + 16'(2 * 9 + 1), 64'h1234, OK, rdata);
    repeat (3) @(posedge clk_core);
    check(desc_mem[9] == {64'h1234, 64'd0}, "DESC_LO cleared by a ring reset");

    // core reset: scratch and DESC_LO stay, ring registers answer during the reset
    value = {$urandom(), $urandom()};
    expect_access(1'b1, 16'h0002, value, OK, rdata);
    model_scratch = value;
    expect_access(1'b1, 16'h1000, ~value, OK, rdata);
    model_desc_lo = ~value;
    fork
      core_reset_pulse();
      begin
        ring_idle(1);
        expect_access(1'b0, 16'h0100, 0, CORE_RESET, rdata);
        expect_access(1'b1, 16'h1000 + 16'(2 * 3 + 1), 0, CORE_RESET, rdata);
        expect_read(16'h0001, 64'd0);
        expect_read(16'h0002, value);
        expect_read(16'h0000, ID_VALUE);
      end
    join
    wait_core_ready();
    model_ctrl = '0;
    check_registers("after a core reset alone");
    expect_access(1'b1, 16'h1000 + 16'(2 * 5 + 1), 64'h77, OK, rdata);
    repeat (3) @(posedge clk_core);
    check(desc_mem[5] == {64'h77, ~value}, "DESC_LO kept through a core reset");
  endtask

  // a descriptor written as soon as the core answers stays
  task automatic test_access_after_core_reset();
    logic [63:0]  rdata;
    logic [127:0] value;
    int           status;
    int           latency;
    int           refused;
    int           table_id;

    $display("test: access right after a core reset");
    for (int k = 0; k < 6; k++) begin
      // row 255 is the last that the sweep clears
      table_id = (k % 3 == 0) ? 200 : 255;
      value = {$urandom(), $urandom(), $urandom(), $urandom()};
      expect_access(1'b1, 16'h1000 + 16'(2 * table_id), value[63:0], OK, rdata);
      model_desc_lo = value[63:0];
      core_reset_pulse();
      refused = 0;
      if (k % 2 == 1) begin
        #(($urandom_range(0, 9999)) * 1.0);
      end
      do begin
        ring_access(1'b1, 16'h1000 + 16'(2 * table_id + 1), value[127:64], status, rdata, latency);
        if (status == CORE_RESET) refused++;
      end while (status == CORE_RESET && refused < 100);
      check(status == OK, "descriptor accepted after the sweep");
      check(refused > 0, "descriptor refused during the sweep");
      check(u_regs.sweep_q === 1'b0, "accepted only after the sweep");
      ring_idle(40);
      check(desc_mem[table_id] == value, $sformatf("descriptor %0d written just after the sweep stays", table_id));
    end
  endtask

  // main sequence
  initial begin
    int watchdog_limit;

    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #300;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_ring);
    control_checked = 1'b1;
    out_words.delete();
    out_labels.delete();
    wait_core_ready();
    repeat (4) @(posedge clk_core);
    foreach (desc_mem[i]) check(desc_mem[i] == '0, "power-up sweep clears every row");

    test_register_map();
    test_counters();
    test_descriptors();
    test_forwarding();
    test_busy();
    test_latency();
    test_reset_domains();
    test_ring_release();
    test_ring_assert();
    test_access_after_core_reset();
    test_core_reset_sweep(1'b0);
    test_core_reset_sweep(1'b1);
    test_ring_reset_sweep();
    check_registers("at the end");

    $display("LATENCY ring register %0d to %0d clk_ring cycles, core register %0d to %0d clk_ring cycles",
             ring_latency_min, ring_latency_max, core_latency_min, core_latency_max);
    for (int r = 0; r < 2; r++) begin
      for (int kind = 0; kind < 3; kind++) begin
        $display("core reset%s, %s: %0d OK, %0d CORE_RESET, %0d no response", r ? " and ring reset" : "",
                 kind == 0 ? "CTRL write" : kind == 1 ? "counter read" : "DESC_HI write",
                 outcome[r][kind][0], outcome[r][kind][1], outcome[r][kind][2]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring unit bench failed");
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ring unit bench timed out");
  end

endmodule
