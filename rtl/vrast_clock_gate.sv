// Clock gate
module vrast_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Force the gate open in reset
  // The reset is synchronous, so the flops behind the gate must see clock edges while it is high.
  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx3_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
