module epc_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [63:0] req_wdata,
  output logic [63:0] req_desc_lo,
  input  logic        done,
  input  logic [1:0]  done_status,
  input  logic [63:0] done_rdata,
  input  logic        core_ready_sync
);

  // bits 7:0 are the layout revision: 0x01 in releases 1.0 and 1.1, 0x02 from release 1.2 on
  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4302;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  // The node starts one edge after the synchronized reset falls, so that words up to the
  // fifth edge after the release of rst_ring_n are ignored whatever the synchronizer's
  // phase, and every word from the sixth edge on is handled.
  logic active_q;

  always_ff @(posedge clk) begin
    active_q <= ~rst;
  end

  // word framing
  logic word_valid;
  logic payload_next_q;
  logic header_valid;
  logic payload_valid;

  assign word_valid = ring_in_valid & active_q;
  assign header_valid = word_valid & ~payload_next_q;
  assign payload_valid = word_valid & payload_next_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_next_q <= 1'b0;
    end else begin
      payload_next_q <= header_valid;
    end
  end

  // header fields of the arriving word
  logic       in_response;
  logic [5:0] in_hops;

  assign in_response = ring_in_data[63];
  assign in_hops = ring_in_data[61:56];

  // request state
  logic capture_q;
  logic req_q;
  logic response_pending_q;
  logic payload_due_q;
  logic busy;

  assign busy = capture_q | req_q | response_pending_q | payload_due_q;

  logic addressed;
  logic consume;
  logic decrement;

  assign addressed = header_valid & ~in_response & (in_hops == 6'd0) & ~busy;
  assign consume = capture_q & payload_valid;
  assign decrement = header_valid & ~in_response & (in_hops != 6'd0);

  // forwarding
  logic        forward_valid;
  logic [63:0] forward_data;

  assign forward_valid = word_valid & ~addressed & ~consume;
  assign forward_data = decrement ? {ring_in_data[63:62], in_hops - 6'd1, ring_in_data[55:0]} : ring_in_data;

  // held request header: write bit, reserved bits and address
  logic [52:0] header_q;

  always_ff @(posedge clk) begin
    if (addressed) begin
      header_q <= {ring_in_data[62], ring_in_data[51:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= addressed;
    end
  end

  // address decode
  logic        write;
  logic [15:0] address;

  assign write = header_q[52];
  assign address = header_q[15:0];

  logic is_id;
  logic is_status;
  logic is_scratch;
  logic is_desc_lo;
  logic is_desc_hi;
  logic is_ctrl;
  logic is_core_counter;

  assign is_id = address == 16'h0000;
  assign is_status = address == 16'h0001;
  assign is_scratch = address == 16'h0002;
  assign is_desc_lo = (address[15:9] == 7'h08) & ~address[0];
  assign is_desc_hi = (address[15:9] == 7'h08) & address[0];
  assign is_ctrl = address == 16'h0100;
  assign is_core_counter = (address[15:2] == 14'h0044) | (address[15:2] == 14'h0048) |
                           (address[15:2] == 14'h004C) | (address[15:2] == 14'h0050);

  logic ring_read;
  logic ring_write;
  logic core_access;

  assign ring_read = ~write & (is_id | is_status | is_scratch);
  assign ring_write = write & (is_scratch | is_desc_lo);
  assign core_access = write ? (is_ctrl | is_desc_hi) : (is_ctrl | is_core_counter);

  // ring registers
  logic [63:0] scratch_q;
  logic [63:0] desc_lo_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_q <= '0;
      desc_lo_q <= '0;
    end else if (consume & ring_write) begin
      if (is_scratch) begin
        scratch_q <= ring_in_data;
      end
      if (is_desc_lo) begin
        desc_lo_q <= ring_in_data;
      end
    end
  end

  logic [63:0] ring_rdata;

  always_comb begin
    ring_rdata = '0;
    if (ring_read) begin
      if (is_id) begin
        ring_rdata = ID_VALUE;
      end
      if (is_status) begin
        ring_rdata = {63'd0, core_ready_sync};
      end
      if (is_scratch) begin
        ring_rdata = scratch_q;
      end
    end
  end

  // local answer or core request
  logic       issue;
  logic       local_done;
  logic [1:0] local_status;

  assign issue = consume & core_access & core_ready_sync;
  assign local_done = consume & ~issue;

  always_comb begin
    if (ring_read | ring_write) begin
      local_status = STATUS_OK;
    end else if (core_access) begin
      local_status = STATUS_CORE_RESET;
    end else begin
      local_status = STATUS_BAD_ADDRESS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else if (issue) begin
      req_q <= 1'b1;
    end else if (done) begin
      req_q <= 1'b0;
    end
  end

  // A write answers with its own data and a read with the value read, or zero when it
  // failed. The register also holds the write data for the crossing.
  logic [63:0] response_payload_q;

  always_ff @(posedge clk) begin
    if (consume) begin
      response_payload_q <= write ? ring_in_data : ring_rdata;
    end else if (done & ~write) begin
      response_payload_q <= (done_status == STATUS_OK) ? done_rdata : '0;
    end
  end

  assign req = req_q;
  assign req_write = write;
  assign req_address = address;
  assign req_wdata = response_payload_q;
  assign req_desc_lo = desc_lo_q;

  // response header
  logic       response_ready;
  logic [1:0] response_status;
  logic [1:0] response_status_q;
  logic       hold_valid_q;
  logic       slot_free;
  logic       launch;

  assign response_ready = local_done | done | response_pending_q;
  assign slot_free = ~payload_due_q & ~hold_valid_q & ~forward_valid;
  assign launch = response_ready & slot_free;

  always_comb begin
    if (local_done) begin
      response_status = local_status;
    end else if (done) begin
      response_status = done_status;
    end else begin
      response_status = response_status_q;
    end
  end

  always_ff @(posedge clk) begin
    if (local_done | done) begin
      response_status_q <= response_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending_q <= 1'b0;
      payload_due_q <= 1'b0;
    end else begin
      response_pending_q <= response_ready & ~launch;
      payload_due_q <= launch;
    end
  end

  logic [63:0] response_header;

  assign response_header = {1'b1, write, 6'd0, 2'd0, response_status, header_q[51:0]};

  // Forwarded words take one cycle. The response header waits for a cycle with no word
  // to forward, and its payload follows in the next cycle. A word that arrives with the
  // payload goes through the hold register, as do the words behind it until a gap.
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [63:0] hold_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      hold_valid_q <= 1'b0;
    end else if (payload_due_q) begin
      out_valid_q <= 1'b1;
      out_data_q <= response_payload_q;
      hold_valid_q <= forward_valid;
    end else if (hold_valid_q) begin
      out_valid_q <= 1'b1;
      out_data_q <= hold_data_q;
      hold_valid_q <= forward_valid;
    end else if (forward_valid) begin
      out_valid_q <= 1'b1;
      out_data_q <= forward_data;
    end else if (launch) begin
      out_valid_q <= 1'b1;
      out_data_q <= response_header;
    end else begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_due_q | hold_valid_q) begin
      hold_data_q <= forward_data;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

`ifndef SYNTHESIS
  // one response for each addressed request, checked once a reset has been seen
  logic owed_q;
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 1'b0;
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (consume) begin
        assert (!owed_q) else $error("ring node: request accepted while an earlier one is unanswered");
      end
      if (launch) begin
        assert (owed_q || consume) else $error("ring node: response without a request");
      end
      if (done) begin
        assert (req_q) else $error("ring node: crossing done without a request");
      end
      if (consume & ~launch) begin
        owed_q <= 1'b1;
      end else if (launch) begin
        owed_q <= 1'b0;
      end
    end
  end
`endif

endmodule
