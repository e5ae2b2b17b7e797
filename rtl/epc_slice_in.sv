module epc_slice_in
  import epc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  flit_meta_t   in_meta,
  input  logic [511:0] in_data,
  output logic         in_credit,

  output logic         m_valid,
  output flit_meta_t   m_meta,
  output logic [511:0] m_data,
  input  logic         m_ready
);

  localparam int DEPTH = SLICE_CREDITS - 1;
  localparam int WIDTH = $bits(flit_meta_t) + 512;

  // input register

  // The register keeps its flit while the FIFO is full. No flit can arrive then,
  // because the register and the FIFO together hold exactly the sender's credits.
  logic             input_valid;
  logic [WIDTH-1:0] input_flit;
  logic             input_clk;

  epc_clock_gate u_input_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .rst     (rst),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_flit <= {in_meta, in_data};
  end

  // fifo state

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic       fifo_empty;
  logic       fifo_full;
  logic       bypass;
  logic       push;
  logic       pop;

  assign fifo_empty = count == 3'd0;
  assign fifo_full = count == 3'(DEPTH);
  assign bypass = input_valid & fifo_empty & m_ready;
  assign push = input_valid & ~fifo_full & ~bypass;
  assign pop = ~fifo_empty & m_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      in_credit <= 1'b0;
    end else begin
      input_valid <= in_valid | (input_valid & ~bypass & ~push);
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(pop);
      in_credit <= m_valid & m_ready;
    end
  end

  // fifo entries

  // The input register is copied into the entry at the write pointer whenever that
  // entry is free, whether or not the flit is bypassed. The copy is harmless because
  // only push moves the write pointer, and it keeps the late m_ready out of the gate
  // enables.
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    epc_clock_gate u_gate (
      .clk     (clk),
      .en      (input_valid & ~fifo_full & write_select[k]),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= input_flit;
    end

    assign entry[k] = stored;
  end

  // head

  logic [WIDTH-1:0] fifo_head;
  logic [WIDTH-1:0] head;

  always_comb begin
    fifo_head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      fifo_head = fifo_head | ({WIDTH{read_select[k]}} & entry[k]);
    end
  end

  assign head = fifo_empty ? input_flit : fifo_head;
  assign m_valid = input_valid | ~fifo_empty;
  assign m_meta = head[WIDTH-1:512];
  assign m_data = head[511:0];

  // checks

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
        if (in_valid) begin
          a_no_overwrite: assert (!input_valid || bypass || push)
            else $error("slice input: flit arrived while the input register still held one");
        end
        a_pointers: assert ($onehot(write_select) && $onehot(read_select))
          else $error("slice input: FIFO pointers not one-hot");
      end
    end
  end
`endif

endmodule
