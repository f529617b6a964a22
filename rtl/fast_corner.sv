module fast_corner (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [7:0]   threshold,
  input  logic         window_valid,
  input  logic         window_second,
  input  logic [503:0] window,

  output logic         score_valid,
  output logic         score_second,
  output logic [15:0]  score
);

  // window row and column of circle points c0 to c15 around the left pixel of the pair
  function automatic logic [5:0] circle(input int i);
    case (i)
      0:       circle = {3'd0, 3'd3};
      1:       circle = {3'd0, 3'd4};
      2:       circle = {3'd1, 3'd5};
      3:       circle = {3'd2, 3'd6};
      4:       circle = {3'd3, 3'd6};
      5:       circle = {3'd4, 3'd6};
      6:       circle = {3'd5, 3'd5};
      7:       circle = {3'd6, 3'd4};
      8:       circle = {3'd6, 3'd3};
      9:       circle = {3'd6, 3'd2};
      10:      circle = {3'd5, 3'd1};
      11:      circle = {3'd4, 3'd0};
      12:      circle = {3'd3, 3'd0};
      13:      circle = {3'd2, 3'd0};
      14:      circle = {3'd1, 3'd1};
      default: circle = {3'd0, 3'd2};
    endcase
  endfunction

  function automatic logic [4:0] count(input logic [15:0] points);
    count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(points[i]);
    end
  endfunction

  function automatic logic contiguous(input logic [15:0] points);
    logic [31:0] doubled;
    logic        found;
    doubled = {points, points};
    found = 1'b0;
    for (int start = 0; start < 16; start++) begin
      found = found | (&doubled[start +: 9]);
    end
    return found;
  endfunction

  logic [6:0][8:0][7:0] pixel;
  logic [4:1]           stage_valid;
  logic [4:1]           stage_second;

  assign pixel = window;

  // clock gates
  logic control_enable;
  logic control_clk;
  logic difference_clk;
  logic partial_clk;
  logic sum_clk;
  logic score_clk;

  assign control_enable = reset | window_valid | (|stage_valid);

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (window_valid),
    .test_enable(scan_en),
    .gated_clk  (difference_clk)
  );

  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  clock_gate u_score_gate (
    .clk        (clk),
    .enable     (stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk  (score_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_second <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], window_valid};
      stage_second <= {stage_second[3:1], window_second};
    end
  end

  assign score_valid = stage_valid[4];
  assign score_second = stage_second[4];

  for (genvar k = 0; k < 2; k++) begin : g_pixel
    logic [15:0]      brighter;
    logic [15:0]      darker;
    logic [15:0][7:0] magnitude;

    // stage 1: absolute difference to the centre and its test against the threshold
    for (genvar i = 0; i < 16; i++) begin : g_point
      localparam logic [5:0] POINT = circle(i);

      logic [8:0] difference;
      logic       negative;
      logic [7:0] ones;
      logic       selected;

      // for a negative difference the ones' complement falls one short, which the dark count restores
      assign difference = {1'b0, pixel[POINT[5:3]][POINT[2:0] + k]} - {1'b0, pixel[3][3 + k]};
      assign negative = difference[8];
      assign ones = difference[7:0] ^ {8{negative}};
      assign selected = ones > threshold || (negative && ones == threshold);

      always_ff @(posedge difference_clk) begin
        magnitude[i] <= selected ? ones : 8'd0;
        brighter[i] <= selected && !negative;
        darker[i] <= selected && negative;
      end
    end

    // stage 2: segment test, partial sums of four and point counts
    logic [3:0][9:0] partial;
    logic [4:0]      dark_count;
    logic [4:0]      point_count;
    logic            corner;

    always_ff @(posedge partial_clk) begin
      corner <= contiguous(brighter) | contiguous(darker);
      dark_count <= count(darker);
      point_count <= count(brighter | darker);
    end

    for (genvar j = 0; j < 4; j++) begin : g_partial
      always_ff @(posedge partial_clk) begin
        partial[j] <= 10'(magnitude[4 * j]) + 10'(magnitude[4 * j + 1]) + 10'(magnitude[4 * j + 2]) + 10'(magnitude[4 * j + 3]);
      end
    end

    // stage 3: sum of the absolute differences and the threshold times the point count
    logic [11:0] difference_sum;
    logic [11:0] threshold_sum;
    logic        corner_held;

    always_ff @(posedge sum_clk) begin
      difference_sum <= 12'(partial[0]) + 12'(partial[1]) + 12'(partial[2]) + 12'(partial[3]) + 12'(dark_count);
      threshold_sum <= 12'(threshold) * 12'(point_count);
      corner_held <= corner;
    end

    // stage 4: score
    logic [11:0] total;

    assign total = difference_sum - threshold_sum;

    always_ff @(posedge score_clk) begin
      if (!corner_held) begin
        score[8 * k +: 8] <= 8'd0;
      end else if (total > 12'd1023) begin
        score[8 * k +: 8] <= 8'd255;
      end else begin
        score[8 * k +: 8] <= total[9:2];
      end
    end
  end

endmodule
