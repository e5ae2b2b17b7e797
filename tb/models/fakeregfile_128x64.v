module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] mem [0:127];
  reg [63:0] rdata_q;
  integer    row;

  assign rdata_out = rdata_q;

  // A write replaces the masked bits of the row. An unknown enable or
  // address corrupts the whole array.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (row = 0; row < 128; row = row + 1) begin
        mem[row] <= {64{1'bx}};
      end
    end
  end

  // reading the row that is written in the same cycle is outside the
  // macro's operating rules and returns unknown data
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in === 1'b1 && raddr_in === waddr_in) begin
        rdata_q <= {64{1'bx}};
        $error("fakeregfile_128x64 %m: row %0d read and written in one cycle", raddr_in);
      end else begin
        rdata_q <= mem[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_q <= {64{1'bx}};
    end
  end

endmodule
