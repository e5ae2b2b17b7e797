`timescale 1ns/1ps

module epc_merger_tb;
  import epc_pkg::*;

  localparam real PERIOD = 0.87;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  int seed;
  int cycles = 20000;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  logic [3:0]        slice_valid = '0;
  logic [3:0][31:0]  slice_tag = '0;
  logic [3:0][511:0] slice_data = '0;
  logic [3:0]        slice_ready;
  logic [1:0]        tx_valid;
  logic [1:0][31:0]  tx_tag;
  logic [1:0][511:0] tx_data;
  logic [1:0]        tx_ready = '0;

  epc_merger u_merger (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .slice_valid (slice_valid),
    .slice_tag   (slice_tag),
    .slice_data  (slice_data),
    .slice_ready (slice_ready),
    .tx_valid    (tx_valid),
    .tx_tag      (tx_tag),
    .tx_data     (tx_data),
    .tx_ready    (tx_ready)
  );

  // Slices. Each sends embeddings of one to four flits, or an error flit, with gaps, and
  // holds a flit until it is taken. The sample is the slice number plus four times a
  // count, so each egress port can tell whose flit it sees.
  typedef struct {
    logic [31:0]  tag;
    logic [511:0] data;
  } flit_t;

  flit_t sent_queue [4][$];
  int    embeddings [4];
  int    tables [4];
  int    flits_left [4];
  int    index [4];
  int    gap_percent = 30;
  bit    sending = 1'b0;

  function automatic flit_t next_flit(int s);
    flit_t f;
    egress_tag_t tag;
    bit error;
    if (flits_left[s] == 0) begin
      error = ($urandom % 16) == 0;
      flits_left[s] = error ? 1 : 1 + $urandom % 4;
      index[s] = 0;
      embeddings[s]++;
      tables[s] = $urandom % 256;
    end
    tag = '0;
    tag.sample = 16'(s + 4 * embeddings[s]);
    tag.table_id = 8'(tables[s]);
    tag.index = 2'(index[s]);
    tag.last = flits_left[s] == 1;
    tag.error = error;
    f.tag = tag;
    f.data = {16{$urandom}};
    index[s]++;
    flits_left[s]--;
    return f;
  endfunction

  // a flit offered while ready was 1 was taken at the edge just gone
  bit offered_ready [4];

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slice_valid[s] && offered_ready[s]) begin
        slice_valid[s] = 1'b0;
      end
      if ((sending || flits_left[s] != 0) && !slice_valid[s] && ($urandom % 100) >= gap_percent) begin
        flit_t f;
        f = next_flit(s);
        slice_valid[s] = 1'b1;
        slice_tag[s] = f.tag;
        slice_data[s] = f.data;
        sent_queue[s].push_back(f);
      end
      offered_ready[s] = slice_ready[s];
    end
  end

  // egress: random ready, with stretches held low; each flit against its slice's queue

  int ready_percent [2] = '{100, 100};
  int current [2] = '{-1, -1};
  int taken [2];
  bit held [2];
  flit_t held_flit [2];

  always @(negedge clk) begin
    for (int t = 0; t < 2; t++) begin
      bit ready;
      ready = ($urandom % 100) < ready_percent[t];
      if (held[t] && (tx_valid[t] !== 1'b1 || tx_tag[t] !== held_flit[t].tag || tx_data[t] !== held_flit[t].data)) begin
        fail($sformatf("egress %0d changed a flit before it was taken", t));
      end
      held[t] = 1'b0;
      tx_ready[t] = ready;
      if (!rst && tx_valid[t] === 1'b1) begin
        if (ready) begin
          int          s;
          flit_t       f;
          egress_tag_t tag;
          tag = egress_tag_t'(tx_tag[t]);
          s = int'(tag.sample) % 4;
          taken[t]++;
          if (s % 2 != t) begin
            fail($sformatf("egress %0d carries a flit of slice %0d", t, s));
          end else if (current[t] >= 0 && current[t] != s) begin
            fail($sformatf("egress %0d interleaves slice %0d into an embedding of slice %0d", t, s, current[t]));
          end else if (sent_queue[s].size() == 0) begin
            fail($sformatf("egress %0d: flit %h of slice %0d was never sent", t, tx_tag[t], s));
          end else begin
            f = sent_queue[s].pop_front();
            if (tx_tag[t] !== f.tag || tx_data[t] !== f.data) begin
              fail($sformatf("egress %0d: tag %h, expected %h from slice %0d", t, tx_tag[t], f.tag, s));
            end
          end
          current[t] = tag.last ? -1 : s;
        end else begin
          held[t] = 1'b1;
          held_flit[t].tag = tx_tag[t];
          held_flit[t].data = tx_data[t];
        end
      end
    end
  end

  task automatic phase(string name, int length, int ready0, int ready1, int gap);
    int start;
    int delivered;
    start = cycle;
    delivered = taken[0] + taken[1];
    ready_percent[0] = ready0;
    ready_percent[1] = ready1;
    gap_percent = gap;
    repeat (length) @(negedge clk);
    $display("phase %s: %0d flits in %0d cycles", name, taken[0] + taken[1] - delivered, cycle - start);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("cycles=%d", cycles));

    repeat (4) @(negedge clk);
    rst = 1'b0;
    sending = 1'b1;

    phase("both ports free, slices always ready", cycles / 5, 100, 100, 0);
    phase("both ports free, gaps", cycles / 5, 100, 100, 40);
    phase("random ready", cycles / 5, 60, 80, 10);
    phase("port 0 held", cycles / 5, 0, 100, 0);
    phase("port 0 trickles", cycles / 5, 3, 100, 0);
    sending = 1'b0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    repeat (100) @(negedge clk);

    for (int s = 0; s < 4; s++) begin
      if (sent_queue[s].size() != 0 || slice_valid[s]) begin
        fail($sformatf("%0d flits of slice %0d never left", sent_queue[s].size(), s));
      end
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
