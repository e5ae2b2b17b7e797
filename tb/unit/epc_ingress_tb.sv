`timescale 1ns/1ps

module epc_ingress_tb;
  import epc_pkg::*;

  localparam real PERIOD = 0.87;
  localparam int  TABLES = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  int seed;
  int cycles = 20000;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design

  logic              core_ready = 1'b0;
  logic [3:0]        rx_valid = '0;
  logic [3:0][31:0]  rx_header = '0;
  logic [3:0][511:0] rx_data = '0;
  logic [3:0]        rx_credit;
  logic              desc_we = 1'b0;
  logic [7:0]        desc_row = '0;
  logic [127:0]      desc_wdata = '0;
  logic [3:0][3:0]   req_valid;
  logic [3:0][3:0]   req_more;
  logic [3:0][3:0]   grant;
  flit_meta_t [3:0]  send_meta;
  logic [3:0][511:0] send_data;
  logic [3:0]        drop;
  logic [3:0]        slice_valid;
  flit_meta_t [3:0]  slice_meta;
  logic [3:0][511:0] slice_data;
  logic [3:0]        slice_credit = '0;

  for (genvar p = 0; p < 4; p++) begin : gen_port
    epc_rx_port u_rx (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
      .core_ready (core_ready),
      .rx_valid   (rx_valid[p]),
      .rx_header  (rx_header[p]),
      .rx_data    (rx_data[p]),
      .rx_credit  (rx_credit[p]),
      .desc_we    (desc_we),
      .desc_row   (desc_row),
      .desc_wdata (desc_wdata),
      .req_valid  (req_valid[p]),
      .req_more   (req_more[p]),
      .grant      (grant[p]),
      .send_meta  (send_meta[p]),
      .send_data  (send_data[p]),
      .drop       (drop[p])
    );
  end

  epc_xbar u_xbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .req_valid    (req_valid),
    .req_more     (req_more),
    .grant        (grant),
    .port_meta    (send_meta),
    .port_data    (send_data),
    .slice_valid  (slice_valid),
    .slice_meta   (slice_meta),
    .slice_data   (slice_data),
    .slice_credit (slice_credit)
  );

  // A slice's flit lines change only at an edge that also raises its valid, outside reset.
  // The slice input register then takes the same flit again whenever it loads without one.
  logic                              rst_sampled = 1'b1;
  logic [$bits(flit_meta_t)+511:0]   slice_flit_before [4];

  always @(posedge clk) begin
    rst_sampled <= rst;
  end

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_sampled === 1'b0 && slice_valid[s] !== 1'b1) begin
        a_slice_flit_held: assert ({slice_meta[s], slice_data[s]} === slice_flit_before[s])
          else fail($sformatf("slice %0d flit lines changed without a flit", s));
      end
      slice_flit_before[s] = {slice_meta[s], slice_data[s]};
    end
  end

  // descriptors: tables 0 to TABLES-1 are used by traffic, table 9 is rewritten under it

  typedef struct {
    bit       valid;
    bit       concat;
    int       shards;
    int       expected;
    int       granules;
    int       map [16];
  } desc_t;

  desc_t descs [256];

  function automatic logic [127:0] desc_bits(desc_t d);
    logic [127:0] bits;
    bits = '0;
    bits[0] = d.valid;
    bits[1] = d.concat;
    bits[6:2] = 5'(d.shards);
    bits[15:8] = 8'(d.expected);
    bits[19:16] = 4'(d.granules);
    for (int s = 0; s < 16; s++) begin
      bits[64 + 3 * s +: 3] = 3'(d.map[s]);
    end
    // reserved bits carry noise, which the ports must ignore
    bits[7] = $urandom;
    bits[63:20] = {$urandom, $urandom};
    bits[127:112] = $urandom;
    return bits;
  endfunction

  function automatic desc_t random_desc();
    desc_t d;
    d.valid = ($urandom % 8) != 0;
    d.concat = $urandom;
    d.shards = 1 + $urandom % 16;
    d.expected = ($urandom % 16 == 0) ? 0 : 1 + $urandom % 255;
    d.granules = ($urandom % 16 == 0) ? 9 + $urandom % 7 : $urandom % 9;
    for (int s = 0; s < 16; s++) begin
      d.map[s] = $urandom % 8;
    end
    return d;
  endfunction

  task automatic write_desc(int row, desc_t d);
    @(negedge clk);
    desc_we = 1'b1;
    desc_row = 8'(row);
    desc_wdata = desc_bits(d);
    descs[row] = d;
    @(negedge clk);
    desc_we = 1'b0;
  endtask

  // Sender. A credit seen in one cycle is used from the next. Each flit carries its port and
  // number in its data, so a slice can check the order and metadata of each port's flits.

  typedef struct {
    int           port;
    int           number;
    logic [31:0]  header;
    bit           pass;
    flit_meta_t   meta;
  } sent_t;

  int     credits [4];
  int     sent [4];
  int     passed [4];
  int     failed [4];
  int     dropped [4];
  sent_t  expect_queue [4][4][$];
  int     send_percent = 100;
  bit     sending = 1'b0;

  function automatic sent_t make_flit(int p, int number);
    sent_t f;
    desc_t d;
    int    table_id;
    int    shard;
    int    granule;
    int    position;
    table_id = ($urandom % 32 == 0) ? 200 : $urandom % TABLES;
    d = descs[table_id];
    shard = $urandom % 16;
    granule = $urandom % 8;
    if ($urandom % 4 != 0 && d.shards > 0) begin
      shard = $urandom % d.shards;
      granule = (d.granules > d.map[shard]) ? $urandom % (d.granules - d.map[shard]) : 0;
    end
    f.port = p;
    f.number = number;
    f.header = {1'($urandom), 3'(granule), 4'(shard), 16'($urandom), 8'(table_id)};
    position = d.map[shard] + granule;
    f.pass = d.valid && shard < d.shards && d.expected != 0 && d.granules >= 1 && d.granules <= 8 &&
             position < d.granules;
    f.meta.table_id = 8'(table_id);
    f.meta.sample = f.header[23:8];
    f.meta.position = 3'(position);
    f.meta.concat = d.concat;
    f.meta.expected = 8'(d.expected);
    f.meta.granules = 4'(d.granules);
    return f;
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rx_valid[p] <= 1'b0;
      if (sending && credits[p] > 0 && ($urandom % 100) < send_percent) begin
        sent_t f;
        f = make_flit(p, sent[p]);
        rx_valid[p] <= 1'b1;
        rx_header[p] <= f.header;
        rx_data[p] <= {$urandom, 448'(0), 16'(f.number), 16'(p)};
        credits[p]--;
        sent[p]++;
        if (f.pass) begin
          passed[p]++;
          expect_queue[f.header[9:8]][p].push_back(f);
        end else begin
          failed[p]++;
        end
      end
      if (rx_credit[p] === 1'b1) begin
        credits[p]++;
      end
      if (drop[p] === 1'b1) begin
        dropped[p]++;
      end
      if (credits[p] > 8) begin
        fail($sformatf("port %0d returned %0d credits", p, credits[p]));
      end
    end
  end

  // slices: take every flit, return its credit after a random wait

  int held [4];
  int received [4];
  int stall_percent = 0;

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_credit[s] <= 1'b0;
      if (held[s] > 0 && ($urandom % 100) >= stall_percent) begin
        slice_credit[s] <= 1'b1;
        held[s]--;
      end
      if (slice_valid[s] === 1'b1) begin
        int    p;
        int    number;
        sent_t f;
        p = int'(slice_data[s][15:0]);
        number = int'(slice_data[s][31:16]);
        held[s]++;
        received[s]++;
        if (held[s] > SLICE_CREDITS) begin
          fail($sformatf("slice %0d holds %0d flits", s, held[s]));
        end
        if (p > 3 || expect_queue[s][p].size() == 0) begin
          fail($sformatf("slice %0d: unexpected flit %0d of port %0d", s, number, p));
        end else begin
          f = expect_queue[s][p].pop_front();
          if (f.number != number) begin
            fail($sformatf("slice %0d: flit %0d of port %0d, expected %0d", s, number, p, f.number));
          end else if (slice_meta[s] !== f.meta) begin
            fail($sformatf("slice %0d: flit %0d of port %0d has metadata %h, expected %h", s, number, p,
                           slice_meta[s], f.meta));
          end
        end
      end
    end
  end

  // run

  task automatic phase(string name, int length, int percent, int stall, bit rewrite);
    int start;
    int delivered;
    start = cycle;
    delivered = received[0] + received[1] + received[2] + received[3];
    send_percent = percent;
    stall_percent = stall;
    while (cycle - start < length) begin
      if (rewrite) begin
        desc_t d;
        d = random_desc();
        write_desc(9, d);
        repeat ($urandom % 3) @(negedge clk);
      end else begin
        @(negedge clk);
      end
    end
    $display("phase %s: %0d flits to the slices in %0d cycles", name,
             received[0] + received[1] + received[2] + received[3] - delivered, cycle - start);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("cycles=%d", cycles));

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // sweep to invalid, then the traffic tables
    for (int t = 0; t < 256; t++) begin
      desc_t d;
      d.valid = 1'b0;
      d.concat = 1'b0;
      d.shards = 0;
      d.expected = 0;
      d.granules = 0;
      for (int s = 0; s < 16; s++) begin
        d.map[s] = 0;
      end
      write_desc(t, d);
    end
    for (int t = 0; t < TABLES; t++) begin
      desc_t d;
      d = random_desc();
      // half the tables are well formed, so most of their flits pass
      if (t < TABLES / 2) begin
        d.valid = 1'b1;
        d.expected = 1 + $urandom % 255;
        d.granules = 8;
        for (int s = 0; s < 16; s++) begin
          d.map[s] = $urandom % 4;
        end
      end
      write_desc(t, d);
    end
    core_ready = 1'b1;
    repeat (20) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != 8) begin
        fail($sformatf("port %0d got %0d initial credits", p, credits[p]));
      end
    end

    sending = 1'b1;
    phase("full rate", cycles / 4, 100, 0, 1'b0);
    phase("full rate, descriptor writes", cycles / 4, 100, 0, 1'b1);
    phase("random rate, slices stalling", cycles / 4, 60, 50, 1'b1);
    phase("slices mostly stalled", cycles / 4, 100, 90, 1'b0);
    sending = 1'b0;
    stall_percent = 0;
    repeat (200) @(negedge clk);

    for (int p = 0; p < 4; p++) begin
      if (credits[p] != 8) begin
        fail($sformatf("port %0d holds %0d credits at the end", p, credits[p]));
      end
      if (dropped[p] != failed[p]) begin
        fail($sformatf("port %0d dropped %0d flits, %0d failed their checks", p, dropped[p], failed[p]));
      end
      for (int s = 0; s < 4; s++) begin
        if (expect_queue[s][p].size() != 0) begin
          fail($sformatf("%0d flits of port %0d never reached slice %0d", expect_queue[s][p].size(), p, s));
        end
      end
      $display("port %0d: %0d sent, %0d passed, %0d failed", p, sent[p], passed[p], failed[p]);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
