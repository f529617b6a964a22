module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // assertion and release both take two edges, since scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
