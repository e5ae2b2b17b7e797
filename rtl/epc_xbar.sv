module epc_xbar
  import epc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [3:0][3:0]       req_valid,
  input  logic [3:0][3:0]       req_more,
  output logic [3:0][3:0]       grant,
  input  flit_meta_t [3:0]      port_meta,
  input  logic [3:0][511:0]     port_data,

  output logic [3:0]            slice_valid,
  output flit_meta_t [3:0]      slice_meta,
  output logic [3:0][511:0]     slice_data,
  input  logic [3:0]            slice_credit
);

  localparam int CREDIT_BITS = $clog2(SLICE_CREDITS + 1);

  // one match from a fixed first diagonal, whose cells share no port or slice
  function automatic logic [15:0] wavefront(input logic [15:0] request, input int first);
    logic [15:0] result;
    logic [3:0]  port_free;
    logic [3:0]  slice_free;
    result = '0;
    port_free = '1;
    slice_free = '1;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        int s;
        s = (first + k - p + 8) % 4;
        result[4*p+s] = request[4*p+s] & port_free[p] & slice_free[s];
      end
      for (int p = 0; p < 4; p++) begin
        int s;
        s = (first + k - p + 8) % 4;
        port_free[p] = port_free[p] & ~result[4*p+s];
        slice_free[s] = slice_free[s] & ~result[4*p+s];
      end
    end
    return result;
  endfunction

  // Cells of the permutation at a place in the order used with a rotation of the ports and
  // slices. The order is lexicographic in the rotated numbering.
  function automatic logic [15:0] permutation(input int rotation, input int place);
    logic [15:0] cells;
    int          found;
    cells = '0;
    found = 0;
    for (int code = 0; code < 256; code++) begin
      int slice_of [4];
      bit distinct;
      for (int q = 0; q < 4; q++) begin
        slice_of[q] = (code >> (6 - 2 * q)) & 3;
      end
      distinct = 1'b1;
      for (int q = 0; q < 4; q++) begin
        for (int r = q + 1; r < 4; r++) begin
          if (slice_of[q] == slice_of[r]) begin
            distinct = 1'b0;
          end
        end
      end
      if (distinct) begin
        if (found == place) begin
          for (int q = 0; q < 4; q++) begin
            cells[4 * ((q + rotation) % 4) + (slice_of[q] + rotation) % 4] = 1'b1;
          end
        end
        found++;
      end
    end
    return cells;
  endfunction

  // slice credits
  logic [CREDIT_BITS-1:0] credit_q [4];
  logic [3:0]             credit_ok_q;

  // A port applies a grant one cycle after the match, so a pair granted at the last edge
  // requests with its second flit.
  logic [15:0] grant_q;
  logic [15:0] request;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        request[4*p+s] = (grant_q[4*p+s] ? req_more[p][s] : req_valid[p][s]) & credit_ok_q[s];
      end
    end
  end

  // round-robin wavefront match, with a first diagonal that rotates every cycle
  logic [3:0]  diagonal_q;
  logic [15:0] match [4];
  logic [15:0] wavefront_grant;
  logic [15:0] grant_flat;

  for (genvar d = 0; d < 4; d++) begin : gen_match
    assign match[d] = wavefront(request, d);
  end

  always_comb begin
    wavefront_grant = '0;
    for (int d = 0; d < 4; d++) begin
      wavefront_grant = wavefront_grant | ({16{diagonal_q[d]}} & match[d]);
    end
  end

  // A wavefront match can stop short of one flit for every slice, so a perfect match is
  // taken whenever the requests hold one. Its order rotates with the diagonal.
  logic [15:0] perfect [4];
  logic [15:0] perfect_grant;
  logic        perfect_found;

  for (genvar r = 0; r < 4; r++) begin : gen_perfect
    logic [23:0] full;
    logic [23:0] first;
    logic [15:0] chosen [24];

    for (genvar i = 0; i < 24; i++) begin : gen_place
      localparam logic [15:0] CELLS = permutation(r, i);
      assign full[i] = (request & CELLS) == CELLS;
      assign chosen[i] = {16{first[i]}} & CELLS;
    end

    assign first = full & (~full + 24'd1);

    always_comb begin
      perfect[r] = '0;
      for (int i = 0; i < 24; i++) begin
        perfect[r] = perfect[r] | chosen[i];
      end
    end
  end

  assign perfect_found = |gen_perfect[0].full;

  always_comb begin
    perfect_grant = '0;
    for (int r = 0; r < 4; r++) begin
      perfect_grant = perfect_grant | ({16{diagonal_q[r]}} & perfect[r]);
    end
  end

  assign grant_flat = perfect_found ? perfect_grant : wavefront_grant;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        grant[p][s] = grant_flat[4*p+s];
      end
    end
  end

  // allocator state
  logic [3:0] slice_granted;
  logic [3:0] grant_port [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        grant_port[s][p] = grant_flat[4*p+s];
      end
      slice_granted[s] = |grant_port[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diagonal_q <= 4'b0001;
    end else begin
      diagonal_q <= {diagonal_q[2:0], diagonal_q[3]};
    end
  end

  // credits
  logic [CREDIT_BITS-1:0] credit_kept [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_kept[s] = credit_q[s] + CREDIT_BITS'(slice_credit[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        credit_q[s] <= CREDIT_BITS'(SLICE_CREDITS);
        credit_ok_q[s] <= 1'b1;
      end else if (slice_granted[s]) begin
        credit_q[s] <= credit_kept[s] - CREDIT_BITS'(1);
        credit_ok_q[s] <= credit_kept[s] > CREDIT_BITS'(1);
      end else begin
        credit_q[s] <= credit_kept[s];
        credit_ok_q[s] <= credit_kept[s] != '0;
      end
    end
  end

  // output registers: a granted port drives its flit two cycles after the match
  logic [3:0] select_q [4];
  logic [3:0] select_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
      select_valid_q <= '0;
      for (int s = 0; s < 4; s++) begin
        select_q[s] <= '0;
      end
    end else begin
      grant_q <= grant_flat;
      for (int s = 0; s < 4; s++) begin
        select_q[s] <= {grant_q[12+s], grant_q[8+s], grant_q[4+s], grant_q[s]};
        select_valid_q[s] <= grant_q[12+s] | grant_q[8+s] | grant_q[4+s] | grant_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= select_valid_q;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_out
    logic       out_clk;
    flit_meta_t meta;
    logic [511:0] data;

    always_comb begin
      meta = '0;
      data = '0;
      for (int p = 0; p < 4; p++) begin
        meta = meta | ({$bits(flit_meta_t){select_q[s][p]}} & port_meta[p]);
        data = data | ({512{select_q[s][p]}} & port_data[p]);
      end
    end

    epc_clock_gate u_out_gate (
      .clk     (clk),
      .en      (select_valid_q[s]),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (out_clk)
    );

    // The register holds the complement because the library's flip-flops have only an
    // inverted output. The slice pins are then driven without an inverter on every bit.
    flit_meta_t   meta_n_q;
    logic [511:0] data_n_q;

    always_ff @(posedge out_clk) begin
      meta_n_q <= ~meta;
      data_n_q <= ~data;
    end

    assign slice_meta[s] = ~meta_n_q;
    assign slice_data[s] = ~data_n_q;
  end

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
        for (int s = 0; s < 4; s++) begin
          a_credit: assert (!slice_granted[s] || (credit_q[s] != '0))
            else $error("flit sent to slice %0d without a credit", s);
          a_slice_grant: assert ($onehot0(grant_port[s]))
            else $error("slice %0d granted to more than one port", s);
          a_credit_limit: assert (credit_q[s] <= CREDIT_BITS'(SLICE_CREDITS))
            else $error("slice %0d returned more credits than it holds", s);
        end
        for (int p = 0; p < 4; p++) begin
          a_port_grant: assert ($onehot0(grant[p]))
            else $error("port %0d sends more than one flit in a cycle", p);
        end
      end
    end
  end
`endif

endmodule
