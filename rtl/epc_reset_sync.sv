module epc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // asserted asynchronously, released after two clean edges
  logic sync1_q;
  logic sync2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync1_q <= 1'b0;
      sync2_q <= 1'b0;
    end else begin
      sync1_q <= 1'b1;
      sync2_q <= sync1_q;
    end
  end

  // Two more stages without asynchronous clear: the asynchronous assertion edge must not
  // reach synchronous-reset flops or clock-gate enables, where it would break setup and
  // could clear part of a register in the cycle of the edge.
  logic pipe1_q;
  logic pipe2_q;

  always_ff @(posedge clk) begin
    pipe1_q <= ~sync2_q;
    pipe2_q <= pipe1_q;
  end

  assign rst = pipe2_q;

endmodule
