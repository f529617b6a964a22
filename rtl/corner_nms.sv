module corner_nms (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        score_valid,
  input  logic        score_second,
  input  logic [15:0] score,

  input  logic        block_active,
  input  logic [7:0]  block,
  input  logic        row_parity,
  input  logic        row_region,
  input  logic [1:0]  row_low,
  input  logic        frame_last,

  output logic        corner_valid,
  output logic [9:0]  corner_column,
  output logic [7:0]  corner_score,
  output logic [1:0]  corner_row_low,
  output logic        frame_end
);

  logic read_step;
  logic write_step;
  logic decide_first;
  logic decide_second;

  assign read_step = score_valid & ~score_second & block_active;
  assign write_step = score_valid & score_second & block_active;

  // score rows, two per word, the new row replacing the one two rows up in the same half
  logic [15:0] first_scores;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic [31:0] above_row;
  logic [31:0] middle_row;

  assign above_row = row_parity ? read_data[63:32] : read_data[31:0];
  assign middle_row = row_parity ? read_data[31:0] : read_data[63:32];
  assign write_data = row_parity ? {score, first_scores, read_data[31:0]} : {read_data[63:32], score, first_scores};

  sram_256x64 u_score_memory (
    .clk       (clk),
    .enable    (read_step | write_step),
    .write     (write_step),
    .address   (block),
    .write_data(write_data),
    .read_data (read_data)
  );

  // clock gates
  logic control_enable;
  logic control_clk;
  logic first_clk;
  logic second_clk;
  logic window_clk;
  logic corner_clk;
  logic found;

  assign control_enable = reset | read_step | write_step | decide_first | decide_second | corner_valid | frame_end;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (read_step),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (write_step),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (write_step | decide_first),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  clock_gate u_corner_gate (
    .clk        (clk),
    .enable     (found),
    .test_enable(scan_en),
    .gated_clk  (corner_clk)
  );

  always_ff @(posedge first_clk) begin
    first_scores <= score;
  end

  // second step
  logic [15:0] second_scores;
  logic [15:0] above_held;
  logic [15:0] middle_held;
  logic        held_region;
  logic [1:0]  held_row_low;
  logic [7:0]  held_block;
  logic        held_frame_last;

  always_ff @(posedge second_clk) begin
    second_scores <= score;
    above_held <= above_row[31:16];
    middle_held <= middle_row[31:16];
    held_region <= row_region;
    held_row_low <= row_low;
    held_block <= block;
    held_frame_last <= frame_last;
  end

  // window of three score rows by five columns, shifted two columns per step
  logic [2:0][4:0][7:0] neighbour;
  logic [2:0][15:0]     entering;

  always_comb begin
    if (write_step) begin
      entering[0] = above_row[15:0];
      entering[1] = middle_row[15:0];
      entering[2] = first_scores;
    end else begin
      entering[0] = above_held;
      entering[1] = middle_held;
      entering[2] = second_scores;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_window_row
    always_ff @(posedge window_clk) begin
      for (int j = 0; j < 3; j++) begin
        neighbour[r][j] <= neighbour[r][j + 2];
      end
      neighbour[r][3] <= entering[r][7:0];
      neighbour[r][4] <= entering[r][15:8];
    end
  end

  // suppression of the pair in window columns 1 and 2, of which at most one can be kept
  logic [9:0] pair_column;
  logic [2:1] keep;
  logic [2:1] in_region;

  assign pair_column = decide_first ? {held_block, 2'b00} - 10'd2 : {held_block, 2'b00};

  always_comb begin
    for (int j = 1; j < 3; j++) begin
      logic [7:0] centre;
      logic [9:0] column;
      centre = neighbour[1][j];
      column = pair_column + 10'(j - 1);
      keep[j] = centre != 8'd0
             && centre > neighbour[0][j - 1]
             && centre > neighbour[0][j]
             && centre > neighbour[0][j + 1]
             && centre > neighbour[1][j - 1]
             && centre >= neighbour[1][j + 1]
             && centre >= neighbour[2][j - 1]
             && centre >= neighbour[2][j]
             && centre >= neighbour[2][j + 1];
      in_region[j] = column >= 10'd5 && column <= 10'd1018;
    end
  end

  // region rows start at 5, so every neighbour row read here was written earlier in the same frame
  assign found = (decide_first | decide_second) & held_region & |(keep & in_region);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      decide_first <= 1'b0;
      decide_second <= 1'b0;
      corner_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      decide_first <= write_step;
      decide_second <= decide_first;
      corner_valid <= found;
      frame_end <= decide_second & held_frame_last;
    end
  end

  always_ff @(posedge corner_clk) begin
    corner_column <= pair_column + {9'd0, keep[2] & in_region[2]};
    corner_score <= keep[2] & in_region[2] ? neighbour[1][2] : neighbour[1][1];
    corner_row_low <= held_row_low;
  end

endmodule
