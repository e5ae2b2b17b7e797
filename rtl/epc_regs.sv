module epc_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [15:0]  acc_address,
  input  logic [63:0]  acc_wdata,
  input  logic [63:0]  acc_desc_lo,
  output logic         acc_done,
  output logic [1:0]   acc_status,
  output logic [63:0]  acc_rdata,
  output logic         desc_we,
  output logic [7:0]   desc_row,
  output logic [127:0] desc_wdata,
  output logic         core_ready,
  output logic [7:0]   cfg_age_limit,
  input  logic [3:0]   rx_drop,
  input  logic [3:0]   slice_drop,
  input  logic [3:0]   slice_age_free,
  input  logic [23:0]  slice_occupancy
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  localparam int COUNTERS = 12;

  // descriptor sweep after reset
  logic       sweep_q;
  logic [7:0] sweep_row_q;
  logic       core_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b1;
      sweep_row_q <= '0;
      core_ready_q <= 1'b0;
    end else begin
      if (sweep_q) begin
        sweep_row_q <= sweep_row_q + 8'd1;
        if (sweep_row_q == 8'hFF) begin
          sweep_q <= 1'b0;
        end
      end
      core_ready_q <= ~sweep_q;
    end
  end

  assign core_ready = core_ready_q;

  // address decode
  logic is_ctrl;
  logic is_counter;
  logic is_occupancy;
  logic is_desc_hi;

  assign is_ctrl = acc_address == 16'h0100;
  assign is_counter = (acc_address[15:2] == 14'h0044) | (acc_address[15:2] == 14'h0048) |
                      (acc_address[15:2] == 14'h004C);
  assign is_occupancy = acc_address[15:2] == 14'h0050;
  assign is_desc_hi = (acc_address[15:9] == 7'h08) & acc_address[0];

  logic ctrl_write;
  logic desc_write;

  assign ctrl_write = acc_valid & acc_write & is_ctrl;
  assign desc_write = acc_valid & acc_write & is_desc_hi;

  // mode register
  logic [7:0] ctrl_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= '0;
    end else if (ctrl_write) begin
      ctrl_q <= acc_wdata[7:0];
    end
  end

  assign cfg_age_limit = ctrl_q;

  // descriptor write port, shared by the sweep and the ring
  logic         desc_we_q;
  logic [7:0]   desc_row_q;
  logic [127:0] desc_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_we_q <= 1'b0;
    end else begin
      desc_we_q <= sweep_q | desc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_q) begin
      desc_row_q <= sweep_row_q;
      desc_wdata_q <= '0;
    end else if (desc_write) begin
      desc_row_q <= acc_address[8:1];
      desc_wdata_q <= {acc_wdata, acc_desc_lo};
    end
  end

  assign desc_we = desc_we_q;
  assign desc_row = desc_row_q;
  assign desc_wdata = desc_wdata_q;

  // event pulses from the ports and slices, registered near the counters
  logic [COUNTERS-1:0] event_q;
  logic [23:0]         occupancy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
      occupancy_q <= '0;
    end else begin
      event_q <= {slice_age_free, slice_drop, rx_drop};
      occupancy_q <= slice_occupancy;
    end
  end

  // error counters: RX_ERR0..3, DROP0..3, AGED0..3
  logic [31:0] count_value [16];

  // The gate opens on every event and the saturation test stays in the data path, so the
  // enable of the clock gate comes straight from a flop.
  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic [31:0] count_q;
    logic        counter_clk;

    epc_clock_gate u_gate (
      .clk     (clk),
      .en      (event_q[i]),
      .scan_en (scan_en),
      .rst     (rst),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count_q <= '0;
      end else if (count_q != 32'hFFFF_FFFF) begin
        count_q <= count_q + 32'd1;
      end
    end

    assign count_value[i] = count_q;
  end

  for (genvar i = COUNTERS; i < 16; i++) begin : unused_index
    assign count_value[i] = '0;
  end

  // read and status
  logic [3:0] counter_index;

  assign counter_index = {acc_address[5:4] - 2'd1, acc_address[1:0]};

  always_comb begin
    acc_status = STATUS_BAD_ADDRESS;
    acc_rdata = '0;
    if (is_ctrl) begin
      acc_status = STATUS_OK;
      acc_rdata = {56'd0, ctrl_q};
    end else if (is_desc_hi) begin
      acc_status = acc_write ? STATUS_OK : STATUS_BAD_ADDRESS;
    end else if (!acc_write && is_counter) begin
      acc_status = STATUS_OK;
      acc_rdata = {32'd0, count_value[counter_index]};
    end else if (!acc_write && is_occupancy) begin
      acc_status = STATUS_OK;
      acc_rdata = {58'd0, occupancy_q[6*acc_address[1:0] +: 6]};
    end
  end

  assign acc_done = acc_valid;

`ifndef SYNTHESIS
  // ring accesses only after the sweep
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (core_ready_q) begin
        assert (!sweep_q) else $error("registers: core ready during the sweep");
      end
      if (acc_valid) begin
        assert (core_ready_q) else $error("registers: access before the sweep has ended");
      end
    end
  end
`endif

endmodule
