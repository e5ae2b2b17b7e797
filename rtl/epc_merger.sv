module epc_merger
  import epc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [3:0]        slice_valid,
  input  logic [3:0][31:0]  slice_tag,
  input  logic [3:0][511:0] slice_data,
  output logic [3:0]        slice_ready,

  output logic [1:0]        tx_valid,
  output logic [1:0][31:0]  tx_tag,
  output logic [1:0][511:0] tx_data,
  input  logic [1:0]        tx_ready
);

  // tag bits 31:28 are reserved and zero, so the registers keep 28
  localparam int FLIT_BITS = 28 + 512;

  // Egress port t takes slices t and t + 2. A slice sees ready only while it owns the port.
  for (genvar t = 0; t < 2; t++) begin : gen_egress
    logic [1:0]           valid;
    logic [1:0]           ready_q;
    logic                 owner_q;
    logic                 locked_q;
    logic                 owner;
    logic [1:0]           ready;
    logic                 push;
    logic                 pop;
    logic [FLIT_BITS-1:0] flit;
    logic                 flit_last;
    logic                 main_valid_q;
    logic                 skid_valid_q;
    logic                 skid_valid;
    logic [27:0]          main_tag_n_q;
    logic [511:0]         main_data_n_q;
    logic [FLIT_BITS-1:0] main_next;
    logic [FLIT_BITS-1:0] skid_q;
    logic                 main_load;
    logic                 skid_load;
    logic                 main_clk;
    logic                 skid_clk;

    // the data select copies the ready flop to keep its fan-out off the control loop
    logic source_q;

    assign valid = {slice_valid[t+2], slice_valid[t]};
    assign push = |(valid & ready_q);
    assign flit = source_q ? {slice_tag[t+2][27:0], slice_data[t+2]} : {slice_tag[t][27:0], slice_data[t]};
    assign flit_last = ready_q[1] ? slice_tag[t+2][26] : slice_tag[t][26];

    // the skid register takes a flit that arrives while the output register is held
    assign pop = main_valid_q & tx_ready[t];
    assign main_load = (~main_valid_q | pop) & (skid_valid_q | push);
    assign skid_load = push & main_valid_q & ~pop;
    assign skid_valid = skid_valid_q ? ~pop : skid_load;

    always_ff @(posedge clk) begin
      if (rst) begin
        main_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
      end else begin
        main_valid_q <= skid_valid_q | push | (main_valid_q & ~pop);
        skid_valid_q <= skid_valid;
      end
    end

    epc_clock_gate u_main_gate (
      .clk     (clk),
      .en      (main_load),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (main_clk)
    );

    // The output register holds the complement because the library's flip-flops have only
    // an inverted output. The egress pins are then driven without an inverter on every bit.
    // The tag is cleared in reset, when the gate is open, so that it is known at the pins.
    assign main_next = skid_valid_q ? skid_q : flit;

    always_ff @(posedge main_clk) begin
      if (rst) begin
        main_tag_n_q <= '1;
      end else begin
        main_tag_n_q <= ~main_next[FLIT_BITS-1:512];
      end
      main_data_n_q <= ~main_next[511:0];
    end

    epc_clock_gate u_skid_gate (
      .clk     (clk),
      .en      (skid_load),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_q <= flit;
    end

    // The owner keeps the port through an embedding. Between embeddings the port passes to
    // the other slice when that one waits and the owner has nothing to send now.
    always_comb begin
      owner = owner_q;
      if (push ? flit_last : ~locked_q) begin
        if (valid[~owner_q] & (push | ~valid[owner_q])) begin
          owner = ~owner_q;
        end
      end
    end

    assign ready = {owner, ~owner} & {2{~skid_valid}};

    always_ff @(posedge clk) begin
      if (rst) begin
        owner_q <= 1'b0;
        locked_q <= 1'b0;
        ready_q <= '0;
        source_q <= 1'b0;
      end else begin
        owner_q <= owner;
        if (push) begin
          locked_q <= ~flit_last;
        end
        ready_q <= ready;
        source_q <= ready[1];
      end
    end

    assign slice_ready[t] = ready_q[0];
    assign slice_ready[t+2] = ready_q[1];
    assign tx_valid[t] = main_valid_q;
    assign tx_tag[t] = {4'b0, ~main_tag_n_q};
    assign tx_data[t] = ~main_data_n_q;

`ifndef SYNTHESIS
    // Checks on the egress pins. They start at the first edge in reset, since the reset
    // pipeline holds any value before it, and their state is local to the process, so a
    // random start state leaves it alone.
    egress_tag_t tag;

    assign tag = egress_tag_t'(tx_tag[t]);

    initial begin : check
      automatic bit           armed = 1'b0;
      automatic bit           held = 1'b0;
      automatic logic [31:0]  held_tag;
      automatic logic [511:0] held_data;
      automatic bit           busy = 1'b0;
      automatic logic [23:0]  key;
      automatic logic [1:0]   index;
      forever begin
        @(posedge clk);
        if (rst !== 1'b0) begin
          armed = armed | (rst === 1'b1);
          held = 1'b0;
          busy = 1'b0;
        end else if (armed) begin
          if (held) begin
            a_stable: assert (tx_valid[t] && (tx_tag[t] == held_tag) && (tx_data[t] == held_data))
              else $error("egress %0d changed a flit before it was taken", t);
          end
          if (pop) begin
            if (busy) begin
              a_whole: assert (({tag.table_id, tag.sample} == key) && (tag.index == index))
                else $error("egress %0d interleaved two embeddings", t);
            end else begin
              a_first: assert (tag.index == 2'd0)
                else $error("egress %0d started an embedding at a later flit", t);
            end
            busy = ~tag.last;
            key = {tag.table_id, tag.sample};
            index = tag.index + 2'd1;
          end
          a_one_owner: assert (~&ready_q)
            else $error("egress %0d offered ready to both slices", t);
          held = tx_valid[t] & ~tx_ready[t];
          held_tag = tx_tag[t];
          held_data = tx_data[t];
        end
      end
    end
`endif
  end

endmodule
