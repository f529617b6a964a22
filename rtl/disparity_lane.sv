module disparity_lane (
  input  logic         clk,
  input  logic [799:0] reference_window,
  input  logic [799:0] search_window,
  input  logic         outside,
  output logic [9:0]   cost
);

  logic [799:0]     difference;
  logic [24:0][5:0] unit_count;
  logic [4:0][7:0]  group_sum;

  function automatic logic [5:0] count_ones(input logic [31:0] value);
    logic [15:0][1:0] pair;
    logic [7:0][2:0]  quad;
    logic [3:0][3:0]  octet;
    logic [1:0][4:0]  half;
    for (int i = 0; i < 16; i++) begin
      pair[i] = {1'b0, value[2 * i]} + {1'b0, value[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      quad[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      octet[i] = {1'b0, quad[2 * i]} + {1'b0, quad[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      half[i] = {1'b0, octet[2 * i]} + {1'b0, octet[2 * i + 1]};
    end
    return {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  // hamming inputs
  always_ff @(posedge clk) begin
    difference <= reference_window ^ search_window;
  end

  // one popcount per census pair
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 25; unit++) begin
      unit_count[unit] <= count_ones(difference[32 * unit +: 32]);
    end
  end

  // adder tree, five rows then the total
  always_ff @(posedge clk) begin
    for (int group = 0; group < 5; group++) begin
      group_sum[group] <= 8'(unit_count[5 * group])
                        + 8'(unit_count[5 * group + 1])
                        + 8'(unit_count[5 * group + 2])
                        + 8'(unit_count[5 * group + 3])
                        + 8'(unit_count[5 * group + 4]);
    end
  end

  // a window outside the full census takes the highest cost, above any real one
  always_ff @(posedge clk) begin
    cost <= 10'(group_sum[0])
          + 10'(group_sum[1])
          + 10'(group_sum[2])
          + 10'(group_sum[3])
          + 10'(group_sum[4])
          | {10{outside}};
  end

endmodule
