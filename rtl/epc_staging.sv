module epc_staging #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  acc_rd_en,
  input  logic                  acc_rd_bank,
  input  logic [6:0]            acc_rd_row,
  input  logic                  acc_wr_en,
  input  logic                  acc_wr_bank,
  input  logic [6:0]            acc_wr_row,
  input  logic [32*LANES-1:0]   acc_wr_data,

  input  logic [1:0]            rd_req,
  input  logic [6:0]            rd_row0,
  input  logic [6:0]            rd_row1,
  output logic [1:0]            rd_gnt,

  output logic [32*LANES-1:0]   rdata0,
  output logic [32*LANES-1:0]   rdata1
);

  localparam int MACROS = LANES / 2;

  // read arbitration, accumulate first
  logic [1:0]     acc_read;
  logic [1:0]     bank_rd_en;
  logic [6:0]     bank_rd_row [2];
  logic [1:0]     bank_wr_en;
  logic [6:0]     readout_row [2];

  assign acc_read[0] = acc_rd_en & ~acc_rd_bank;
  assign acc_read[1] = acc_rd_en & acc_rd_bank;
  assign rd_gnt = rd_req & ~acc_read;
  assign readout_row[0] = rd_row0;
  assign readout_row[1] = rd_row1;

  assign bank_wr_en[0] = acc_wr_en & ~acc_wr_bank;
  assign bank_wr_en[1] = acc_wr_en & acc_wr_bank;

  logic [32*LANES-1:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_rd_en[bank] = acc_read[bank] | rd_req[bank];
    assign bank_rd_row[bank] = acc_read[bank] ? acc_rd_row : readout_row[bank];

    for (genvar k = 0; k < MACROS; k++) begin : g_macro
      epc_sram_stage u_sram (
        .clk     (clk),
        .rd_en   (bank_rd_en[bank]),
        .rd_row  (bank_rd_row[bank]),
        .rd_data (bank_rdata[bank][64*k +: 64]),
        .wr_en   (bank_wr_en[bank]),
        .wr_row  (acc_wr_row),
        .wr_data (acc_wr_data[64*k +: 64])
      );
    end

    a_one_read: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(acc_read[bank] & rd_gnt[bank]));
    a_no_read_during_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bank_rd_en[bank] & bank_wr_en[bank] & (bank_rd_row[bank] == acc_wr_row)));
  end

  assign rdata0 = bank_rdata[0];
  assign rdata1 = bank_rdata[1];

endmodule
