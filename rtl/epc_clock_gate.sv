module epc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  input  logic rst,
  output logic gclk
);

  // reset opens the gate, so synchronous reset reaches the flops behind it
  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
