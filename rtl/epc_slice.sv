module epc_slice
  import epc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  input  logic [39:0]  in_meta,
  input  logic [511:0] in_data,
  output logic         in_credit,

  output logic         out_valid,
  output logic [31:0]  out_tag,
  output logic [511:0] out_data,
  input  logic         out_ready,

  input  logic [7:0]   cfg_age_limit,
  output logic         stat_drop,
  output logic         stat_age_free,
  output logic [5:0]   stat_occupancy
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset and configuration at the edge

  logic       rst_edge;
  logic       rst;
  logic [7:0] age_limit;

  always_ff @(posedge clk_core) begin
    rst_edge <= ~rst_core_n;
    rst <= rst_edge;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      age_limit <= '0;
    end else begin
      age_limit <= cfg_age_limit;
    end
  end

  // input

  logic         m_valid;
  flit_meta_t   m_meta;
  logic [511:0] m_data;
  logic         m_ready;

  epc_slice_in u_in (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_meta   (flit_meta_t'(in_meta)),
    .in_data   (in_data),
    .in_credit (in_credit),
    .m_valid   (m_valid),
    .m_meta    (m_meta),
    .m_data    (m_data),
    .m_ready   (m_ready)
  );

  // context match

  logic                op_valid;
  logic                op_ready;
  logic                op_add;
  logic [4:0]          op_ctx;
  logic [2:0]          op_position;
  logic [511:0]        op_data;
  logic                wb_valid;
  logic [4:0]          wb_ctx;
  logic                done_valid;
  logic                done_ready;
  logic [4:0]          done_ctx;
  logic [7:0]          done_table_id;
  logic [15:0]         done_sample;
  logic [3:0]          done_granules;
  logic [7:0]          done_written;
  logic                done_aged;
  logic                free_valid;
  logic [4:0]          free_ctx;
  logic [CONTEXTS-1:0] ctx_readable;

  epc_ctx_match u_match (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .age_limit      (age_limit),
    .m_valid        (m_valid),
    .m_meta         (m_meta),
    .m_data         (m_data),
    .m_ready        (m_ready),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_add         (op_add),
    .op_ctx         (op_ctx),
    .op_position    (op_position),
    .op_data        (op_data),
    .wb_valid       (wb_valid),
    .wb_ctx         (wb_ctx),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_ctx       (done_ctx),
    .done_table_id  (done_table_id),
    .done_sample    (done_sample),
    .done_granules  (done_granules),
    .done_written   (done_written),
    .done_aged      (done_aged),
    .free_valid     (free_valid),
    .free_ctx       (free_ctx),
    .stat_drop      (stat_drop),
    .stat_age_free  (stat_age_free),
    .stat_occupancy (stat_occupancy),
    .ctx_readable   (ctx_readable)
  );

  // accumulate and staging

  logic           acc_rd_en;
  logic           acc_rd_bank;
  logic [6:0]     acc_rd_row;
  logic           acc_wr_en;
  logic           acc_wr_bank;
  logic [6:0]     acc_wr_row;
  logic [511:0]   acc_wr_data;
  logic [1:0]     rd_req;
  logic [6:0]     rd_row0;
  logic [6:0]     rd_row1;
  logic [1:0]     rd_gnt;
  logic [511:0]   rdata0;
  logic [511:0]   rdata1;

  epc_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_add      (op_add),
    .op_ctx      (op_ctx),
    .op_position (op_position),
    .op_data     (op_data),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_bank (acc_rd_bank),
    .acc_rd_row  (acc_rd_row),
    .rdata0      (rdata0),
    .rdata1      (rdata1),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_bank (acc_wr_bank),
    .acc_wr_row  (acc_wr_row),
    .acc_wr_data (acc_wr_data),
    .wb_valid    (wb_valid),
    .wb_ctx      (wb_ctx)
  );

  epc_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk         (clk_core),
    .rst         (rst),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_bank (acc_rd_bank),
    .acc_rd_row  (acc_rd_row),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_bank (acc_wr_bank),
    .acc_wr_row  (acc_wr_row),
    .acc_wr_data (acc_wr_data),
    .rd_req      (rd_req),
    .rd_row0     (rd_row0),
    .rd_row1     (rd_row1),
    .rd_gnt      (rd_gnt),
    .rdata0      (rdata0),
    .rdata1      (rdata1)
  );

  // readout

  epc_readout u_readout (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_ctx      (done_ctx),
    .done_table_id (done_table_id),
    .done_sample   (done_sample),
    .done_granules (done_granules),
    .done_written  (done_written),
    .done_aged     (done_aged),
    .rd_req        (rd_req),
    .rd_row0       (rd_row0),
    .rd_row1       (rd_row1),
    .rd_gnt        (rd_gnt),
    .rdata0        (rdata0),
    .rdata1        (rdata1),
    .free_valid    (free_valid),
    .free_ctx      (free_ctx),
    .out_valid     (out_valid),
    .out_tag       (out_tag),
    .out_data      (out_data),
    .out_ready     (out_ready)
  );

  // checks

  // Checks start after the first reset, since the reset pipeline is unknown before it.
  logic reset_seen;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_readout_released: assert property (@(posedge clk_core) disable iff (rst || reset_seen !== 1'b1)
    (!rd_gnt[0] || ctx_readable[rd_row0[6:2]]) && (!rd_gnt[1] || ctx_readable[rd_row1[6:2]]))
    else $error("readout read a context that was not released");

endmodule
