(* keep_hierarchy *)
module cost_compare (
  input  logic [9:0] low_cost,
  input  logic [9:0] high_cost,
  input  logic       tie_carry,
  output logic       take_high,
  output logic [9:0] selected_cost
);

  // the sum bits are left unused on purpose, only the carry decides
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = {1'b0, high_cost} + {1'b0, ~low_cost} + {10'd0, tie_carry};
  assign take_high = ~sum[10];
  assign selected_cost = take_high ? high_cost : low_cost;

endmodule
