module census_7x7 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pair_valid,
  input  logic         pair_second,
  input  logic [111:0] pair_pixels,
  input  logic         row_write,

  output logic         window_valid,
  output logic         window_second,
  output logic [503:0] window,

  output logic         ring_write,
  output logic [127:0] ring_write_data
);

  // sample b of the rings at distance 3 and 1, taken in raster order
  function automatic int ring_offset(input int b, input int vertical);
    int count;
    ring_offset = 0;
    count = 0;
    for (int dy = -3; dy <= 3; dy++) begin
      for (int dx = -3; dx <= 3; dx++) begin
        if (dx == -3 || dx == 3 || dy == -3 || dy == 3 || (dx >= -1 && dx <= 1 && dy >= -1 && dy <= 1 && (dx != 0 || dy != 0))) begin
          if (count == b) begin
            ring_offset = vertical != 0 ? dy : dx;
          end
          count = count + 1;
        end
      end
    end
  endfunction

  // window of 7 rows by 9 columns, the two centre pixels in columns 3 and 4 of row 3
  logic [6:0][8:0][7:0] pixel;
  logic [1:0][31:0]     census_value;
  logic [1:0][31:0]     census_held;

  // clock gates
  logic control_enable;
  logic control_clk;
  logic window_clk;
  logic value_clk;
  logic held_clk;

  assign control_enable = reset | pair_valid | window_valid | ring_write;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  clock_gate u_value_gate (
    .clk        (clk),
    .enable     (window_valid),
    .test_enable(scan_en),
    .gated_clk  (value_clk)
  );

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (window_second),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_second <= 1'b0;
      ring_write <= 1'b0;
    end else begin
      window_valid <= pair_valid;
      window_second <= pair_second;
      ring_write <= window_second & row_write;
    end
  end

  // shift two columns per step
  for (genvar r = 0; r < 7; r++) begin : g_window_row
    always_ff @(posedge window_clk) begin
      for (int j = 0; j < 7; j++) begin
        pixel[r][j] <= pixel[r][j + 2];
      end
      pixel[r][7] <= pair_pixels[16 * r +: 8];
      pixel[r][8] <= pair_pixels[16 * r + 8 +: 8];
    end
  end

  assign window = pixel;

  // compares
  logic [1:0][31:0] compare;

  for (genvar k = 0; k < 2; k++) begin : g_pixel
    for (genvar b = 0; b < 32; b++) begin : g_bit
      localparam int DX = ring_offset(b, 0);
      localparam int DY = ring_offset(b, 1);

      assign compare[k][b] = pixel[3 + DY][3 + k + DX] < pixel[3][3 + k];
    end
  end

  always_ff @(posedge value_clk) begin
    census_value <= compare;
  end

  always_ff @(posedge held_clk) begin
    census_held <= census_value;
  end

  assign ring_write_data = {census_value, census_held};

endmodule
