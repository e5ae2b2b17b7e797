module epc_ring_cdc (
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [63:0] req_wdata,
  input  logic [63:0] req_desc_lo,
  output logic        done,
  output logic [1:0]  done_status,
  output logic [63:0] done_rdata,
  output logic        core_ready_sync,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_address,
  output logic [63:0] acc_wdata,
  output logic [63:0] acc_desc_lo,
  input  logic        acc_done,
  input  logic [1:0]  acc_status,
  input  logic [63:0] acc_rdata,
  input  logic        core_ready
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  // The request and acknowledge flops are reset by their own domain. The held data on
  // either side has no reset and loads only while that side is idle, so that a reset
  // cannot change a word that the other side is about to capture.

  // ring side
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_DRAIN
  } ring_state_t;

  ring_state_t ring_state_q;
  ring_state_t ring_state_d;
  logic        ring_req_q;
  logic        ring_req_d;
  logic        ring_ready_q;
  logic        ack_sync;
  logic        core_ack_q;

  epc_sync u_ack_sync (
    .clk (clk_ring),
    .d   (core_ack_q),
    .q   (ack_sync)
  );

  epc_sync u_core_ready_sync (
    .clk (clk_ring),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  logic start;
  logic refuse;
  logic finish;
  logic abandon;

  assign start = (ring_state_q == RING_IDLE) & req & ~ack_sync & core_ready_sync & ~ring_rst;
  assign refuse = (ring_state_q == RING_IDLE) & req & ~ack_sync & ~core_ready_sync;
  assign finish = (ring_state_q == RING_WAIT) & ack_sync;
  assign abandon = (ring_state_q == RING_WAIT) & ~ack_sync & ~core_ready_sync;

  always_comb begin
    ring_state_d = ring_state_q;
    ring_req_d = ring_req_q;
    case (ring_state_q)
      RING_IDLE: begin
        if (start) begin
          ring_state_d = RING_WAIT;
          ring_req_d = 1'b1;
        end else if (refuse) begin
          ring_state_d = RING_DRAIN;
        end
      end
      RING_WAIT: begin
        if (finish | abandon) begin
          ring_state_d = RING_DRAIN;
          ring_req_d = 1'b0;
        end
      end
      default: begin
        if (!ack_sync) begin
          ring_state_d = RING_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring_state_q <= RING_IDLE;
      ring_req_q <= 1'b0;
      ring_ready_q <= 1'b0;
    end else begin
      ring_state_q <= ring_state_d;
      ring_req_q <= ring_req_d;
      ring_ready_q <= 1'b1;
    end
  end

  // ring side held request
  logic        held_write_q;
  logic [15:0] held_address_q;
  logic [63:0] held_wdata_q;
  logic [63:0] held_desc_lo_q;

  always_ff @(posedge clk_ring) begin
    if (start) begin
      held_write_q <= req_write;
      held_address_q <= req_address;
      held_wdata_q <= req_wdata;
      held_desc_lo_q <= req_desc_lo;
    end
  end

  // answer to the ring node
  logic        done_q;
  logic [1:0]  done_status_q;
  logic [63:0] done_rdata_q;
  logic [1:0]  core_status_q;
  logic [63:0] core_rdata_q;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= refuse | finish | abandon;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (finish) begin
      done_status_q <= core_status_q;
      done_rdata_q <= core_rdata_q;
    end else if (refuse | abandon) begin
      done_status_q <= STATUS_CORE_RESET;
    end
  end

  assign done = done_q;
  assign done_status = done_status_q;
  assign done_rdata = done_rdata_q;

  // core side
  typedef enum logic [1:0] {
    CORE_FLUSH,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state_q;
  core_state_t core_state_d;
  logic        core_ack_d;
  logic        req_sync;
  logic        ring_ready_sync;

  epc_sync u_req_sync (
    .clk (clk_core),
    .d   (ring_req_q),
    .q   (req_sync)
  );

  epc_sync u_ring_ready_sync (
    .clk (clk_core),
    .d   (ring_ready_q),
    .q   (ring_ready_sync)
  );

  logic accept;
  logic respond;
  logic load;
  logic acc_valid_q;

  assign accept = (core_state_q == CORE_IDLE) & req_sync & ring_ready_sync & core_ready & ~core_rst;
  assign respond = (core_state_q == CORE_BUSY) & acc_done;
  assign load = respond & req_sync & ring_ready_sync & ~core_rst;

  // A request cut by a ring reset is finished at the core but not acknowledged. After a
  // core reset the side waits for the request to fall, so that an access that the ring
  // has already abandoned is never performed.
  always_comb begin
    core_state_d = core_state_q;
    case (core_state_q)
      CORE_FLUSH: begin
        if (!req_sync) begin
          core_state_d = CORE_IDLE;
        end
      end
      CORE_IDLE: begin
        if (accept) begin
          core_state_d = CORE_BUSY;
        end
      end
      CORE_BUSY: begin
        if (respond) begin
          core_state_d = load ? CORE_ACK : CORE_FLUSH;
        end
      end
      default: begin
        if (!req_sync) begin
          core_state_d = CORE_IDLE;
        end
      end
    endcase
  end

  assign core_ack_d = core_state_d == CORE_ACK;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_state_q <= CORE_FLUSH;
      core_ack_q <= 1'b0;
      acc_valid_q <= 1'b0;
    end else begin
      core_state_q <= core_state_d;
      core_ack_q <= core_ack_d;
      acc_valid_q <= accept;
    end
  end

  // core side copy of the request
  logic        acc_write_q;
  logic [15:0] acc_address_q;
  logic [63:0] acc_wdata_q;
  logic [63:0] acc_desc_lo_q;

  always_ff @(posedge clk_core) begin
    if (accept) begin
      acc_write_q <= held_write_q;
      acc_address_q <= held_address_q;
      acc_wdata_q <= held_wdata_q;
      acc_desc_lo_q <= held_desc_lo_q;
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc_write = acc_write_q;
  assign acc_address = acc_address_q;
  assign acc_wdata = acc_wdata_q;
  assign acc_desc_lo = acc_desc_lo_q;

  // Read data and status: plain flops with a hold multiplexer and no clock gate, because
  // a gate opened by reset would load them while the ring may still be capturing.
  always_ff @(posedge clk_core) begin
    if (load) begin
      core_status_q <= acc_status;
      core_rdata_q <= acc_rdata;
    end
  end

`ifndef SYNTHESIS
  // checked once each side has been reset
  bit ring_reset_seen;
  bit core_reset_seen;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_reset_seen <= 1'b1;
    end
  end

  // four-phase order and held data, ring side
  always_ff @(posedge clk_ring) begin
    if (!ring_rst && ring_reset_seen) begin
      if (ring_req_d && !ring_req_q) begin
        assert (!ack_sync) else $error("ring crossing: request raised before the acknowledge fell");
      end
      if (!ring_req_d && ring_req_q) begin
        assert (ack_sync || !core_ready_sync) else $error("ring crossing: request dropped before the acknowledge");
      end
      if (ring_req_q && $past(ring_req_q)) begin
        assert ({held_write_q, held_address_q, held_wdata_q, held_desc_lo_q} ==
                $past({held_write_q, held_address_q, held_wdata_q, held_desc_lo_q}))
          else $error("ring crossing: held request changed while outstanding");
      end
      if (done_q) begin
        assert (req) else $error("ring crossing: done without a request");
      end
    end
  end

  // four-phase order and held data, core side
  always_ff @(posedge clk_core) begin
    if (!core_rst && core_reset_seen) begin
      if (core_ack_d && !core_ack_q) begin
        assert (req_sync) else $error("ring crossing: acknowledge raised without a request");
      end
      if (!core_ack_d && core_ack_q) begin
        assert (!req_sync) else $error("ring crossing: acknowledge dropped while the request is up");
      end
      if (core_ack_q && $past(core_ack_q)) begin
        assert ({core_status_q, core_rdata_q} == $past({core_status_q, core_rdata_q}))
          else $error("ring crossing: read data changed while acknowledged");
      end
      if (acc_valid_q) begin
        assert (core_ready) else $error("ring crossing: access issued while the core is not ready");
      end
    end
  end
`endif

endmodule
