module epc_top
  import epc_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         rx0_valid,
  input  logic [31:0]  rx0_header,
  input  logic [511:0] rx0_data,
  output logic         rx0_credit,

  input  logic         rx1_valid,
  input  logic [31:0]  rx1_header,
  input  logic [511:0] rx1_data,
  output logic         rx1_credit,

  input  logic         rx2_valid,
  input  logic [31:0]  rx2_header,
  input  logic [511:0] rx2_data,
  output logic         rx2_credit,

  input  logic         rx3_valid,
  input  logic [31:0]  rx3_header,
  input  logic [511:0] rx3_data,
  output logic         rx3_credit,

  output logic         tx0_valid,
  output logic [31:0]  tx0_tag,
  output logic [511:0] tx0_data,
  input  logic         tx0_ready,

  output logic         tx1_valid,
  output logic [31:0]  tx1_tag,
  output logic [511:0] tx1_data,
  input  logic         tx1_ready,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [44:0]  scan_in,
  output logic [44:0]  scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;
  logic slice_rst_n_q;

  epc_reset_sync u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_rst)
  );

  epc_reset_sync u_ring_rst_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .rst   (ring_rst)
  );

  always_ff @(posedge clk_core) begin
    slice_rst_n_q <= ~core_rst;
  end

  // register ring and core registers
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
  logic [3:0]   rx_drop;
  logic [3:0]   slice_drop;
  logic [3:0]   slice_age_free;
  logic [23:0]  slice_occupancy;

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
    .scan_en         (scan_en),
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

  // receive ports
  logic [3:0][3:0]   req_valid;
  logic [3:0][3:0]   req_more;
  logic [3:0][3:0]   grant;
  flit_meta_t [3:0]  send_meta;
  logic [3:0][511:0] send_data;

  epc_rx_port u_rx0 (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .rx_valid   (rx0_valid),
    .rx_header  (rx0_header),
    .rx_data    (rx0_data),
    .rx_credit  (rx0_credit),
    .desc_we    (desc_we),
    .desc_row   (desc_row),
    .desc_wdata (desc_wdata),
    .req_valid  (req_valid[0]),
    .req_more   (req_more[0]),
    .grant      (grant[0]),
    .send_meta  (send_meta[0]),
    .send_data  (send_data[0]),
    .drop       (rx_drop[0])
  );

  epc_rx_port u_rx1 (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .rx_valid   (rx1_valid),
    .rx_header  (rx1_header),
    .rx_data    (rx1_data),
    .rx_credit  (rx1_credit),
    .desc_we    (desc_we),
    .desc_row   (desc_row),
    .desc_wdata (desc_wdata),
    .req_valid  (req_valid[1]),
    .req_more   (req_more[1]),
    .grant      (grant[1]),
    .send_meta  (send_meta[1]),
    .send_data  (send_data[1]),
    .drop       (rx_drop[1])
  );

  epc_rx_port u_rx2 (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .rx_valid   (rx2_valid),
    .rx_header  (rx2_header),
    .rx_data    (rx2_data),
    .rx_credit  (rx2_credit),
    .desc_we    (desc_we),
    .desc_row   (desc_row),
    .desc_wdata (desc_wdata),
    .req_valid  (req_valid[2]),
    .req_more   (req_more[2]),
    .grant      (grant[2]),
    .send_meta  (send_meta[2]),
    .send_data  (send_data[2]),
    .drop       (rx_drop[2])
  );

  epc_rx_port u_rx3 (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .rx_valid   (rx3_valid),
    .rx_header  (rx3_header),
    .rx_data    (rx3_data),
    .rx_credit  (rx3_credit),
    .desc_we    (desc_we),
    .desc_row   (desc_row),
    .desc_wdata (desc_wdata),
    .req_valid  (req_valid[3]),
    .req_more   (req_more[3]),
    .grant      (grant[3]),
    .send_meta  (send_meta[3]),
    .send_data  (send_data[3]),
    .drop       (rx_drop[3])
  );

  // crossbar
  logic [3:0]        in_valid;
  flit_meta_t [3:0]  in_meta;
  logic [3:0][511:0] in_data;
  logic [3:0]        in_credit;

  epc_xbar u_xbar (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_more     (req_more),
    .grant        (grant),
    .port_meta    (send_meta),
    .port_data    (send_data),
    .slice_valid  (in_valid),
    .slice_meta   (in_meta),
    .slice_data   (in_data),
    .slice_credit (in_credit)
  );

  // slices
  logic [3:0]        out_valid;
  logic [3:0][31:0]  out_tag;
  logic [3:0][511:0] out_data;
  logic [3:0]        out_ready;

  epc_slice u_slice0 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .in_valid       (in_valid[0]),
    .in_meta        (in_meta[0]),
    .in_data        (in_data[0]),
    .in_credit      (in_credit[0]),
    .out_valid      (out_valid[0]),
    .out_tag        (out_tag[0]),
    .out_data       (out_data[0]),
    .out_ready      (out_ready[0]),
    .cfg_age_limit  (cfg_age_limit),
    .stat_drop      (slice_drop[0]),
    .stat_age_free  (slice_age_free[0]),
    .stat_occupancy (slice_occupancy[5:0])
  );

  epc_slice u_slice1 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .in_valid       (in_valid[1]),
    .in_meta        (in_meta[1]),
    .in_data        (in_data[1]),
    .in_credit      (in_credit[1]),
    .out_valid      (out_valid[1]),
    .out_tag        (out_tag[1]),
    .out_data       (out_data[1]),
    .out_ready      (out_ready[1]),
    .cfg_age_limit  (cfg_age_limit),
    .stat_drop      (slice_drop[1]),
    .stat_age_free  (slice_age_free[1]),
    .stat_occupancy (slice_occupancy[11:6])
  );

  epc_slice u_slice2 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .in_valid       (in_valid[2]),
    .in_meta        (in_meta[2]),
    .in_data        (in_data[2]),
    .in_credit      (in_credit[2]),
    .out_valid      (out_valid[2]),
    .out_tag        (out_tag[2]),
    .out_data       (out_data[2]),
    .out_ready      (out_ready[2]),
    .cfg_age_limit  (cfg_age_limit),
    .stat_drop      (slice_drop[2]),
    .stat_age_free  (slice_age_free[2]),
    .stat_occupancy (slice_occupancy[17:12])
  );

  epc_slice u_slice3 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .in_valid       (in_valid[3]),
    .in_meta        (in_meta[3]),
    .in_data        (in_data[3]),
    .in_credit      (in_credit[3]),
    .out_valid      (out_valid[3]),
    .out_tag        (out_tag[3]),
    .out_data       (out_data[3]),
    .out_ready      (out_ready[3]),
    .cfg_age_limit  (cfg_age_limit),
    .stat_drop      (slice_drop[3]),
    .stat_age_free  (slice_age_free[3]),
    .stat_occupancy (slice_occupancy[23:18])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[44:32] = '0;

  // egress
  logic [1:0]        tx_valid;
  logic [1:0][31:0]  tx_tag;
  logic [1:0][511:0] tx_data;

  epc_merger u_merger (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .slice_valid (out_valid),
    .slice_tag   (out_tag),
    .slice_data  (out_data),
    .slice_ready (out_ready),
    .tx_valid    (tx_valid),
    .tx_tag      (tx_tag),
    .tx_data     (tx_data),
    .tx_ready    ({tx1_ready, tx0_ready})
  );

  assign tx0_valid = tx_valid[0];
  assign tx0_tag = tx_tag[0];
  assign tx0_data = tx_data[0];
  assign tx1_valid = tx_valid[1];
  assign tx1_tag = tx_tag[1];
  assign tx1_data = tx_data[1];

endmodule
