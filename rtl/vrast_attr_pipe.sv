// Attribute feedthrough
module vrast_attr_pipe (
  input  logic         clk,
  input  logic [127:0] attr_in,
  output logic [127:0] attr_out
);

  // Four stations along the strip
  // The stages take no reset and no enable, so every bit is delayed exactly four cycles.
  logic [127:0] stage1;
  logic [127:0] stage2;
  logic [127:0] stage3;
  logic [127:0] stage4;

  always_ff @(posedge clk) begin
    stage1 <= attr_in;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign attr_out = stage4;

endmodule
