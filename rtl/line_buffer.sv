module line_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         slot_valid,
  input  logic         slot_flush,
  input  logic [7:0]   slot_column,
  input  logic [2:0]   slot_phase,
  input  logic [31:0]  slot_pixels,

  output logic         pair_valid,
  output logic         pair_second,
  output logic [111:0] pair_pixels
);

  logic        first_step;
  logic        second_step;
  logic        held_flush;
  logic [7:0]  held_column;
  logic [2:0]  held_phase;
  logic [31:0] held_pixels;

  // clock gates
  logic control_enable;
  logic control_clk;
  logic slot_clk;
  logic halves_clk;

  assign control_enable = reset | slot_valid | first_step | second_step;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (slot_valid),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  clock_gate u_halves_gate (
    .clk        (clk),
    .enable     (first_step),
    .test_enable(scan_en),
    .gated_clk  (halves_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      first_step <= 1'b0;
      second_step <= 1'b0;
    end else begin
      first_step <= slot_valid;
      second_step <= first_step;
    end
  end

  always_ff @(posedge slot_clk) begin
    held_flush <= slot_flush;
    held_column <= slot_column;
    held_phase <= slot_phase;
    held_pixels <= slot_pixels;
  end

  // read word c of all three macros, then write the new row over row - 6 in its half
  logic [2:0]       macro_enable;
  logic [2:0]       macro_write;
  logic [7:0]       macro_address;
  logic [2:0][63:0] write_data;
  logic [2:0][63:0] read_data;

  assign macro_address = first_step ? held_column : slot_column;

  for (genvar m = 0; m < 3; m++) begin : g_write
    assign macro_write[m] = first_step && !held_flush && held_phase[2:1] == 2'(m);
    assign macro_enable[m] = (slot_valid && !slot_flush) || macro_write[m];
    assign write_data[m] = held_phase[0] ? {held_pixels, read_data[m][31:0]} : {read_data[m][63:32], held_pixels};
  end

  sram_256x64 u_macro_0 (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (macro_write[0]),
    .address   (macro_address),
    .write_data(write_data[0]),
    .read_data (read_data[0])
  );

  sram_256x64 u_macro_1 (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (macro_write[1]),
    .address   (macro_address),
    .write_data(write_data[1]),
    .read_data (read_data[1])
  );

  sram_256x64 u_macro_2 (
    .clk       (clk),
    .enable    (macro_enable[2]),
    .write     (macro_write[2]),
    .address   (macro_address),
    .write_data(write_data[2]),
    .read_data (read_data[2])
  );

  // half h holds the rows with row mod 6 = h, and its columns 2 and 3 wait a cycle for the second step
  logic [5:0][15:0] step_halves;
  logic [6:0][15:0] step_rows;

  for (genvar h = 0; h < 6; h++) begin : g_half
    logic [15:0] held;

    always_ff @(posedge halves_clk) begin
      held <= read_data[h / 2][32 * (h % 2) + 16 +: 16];
    end

    assign step_halves[h] = first_step ? read_data[h / 2][32 * (h % 2) +: 16] : held;
  end

  for (genvar i = 0; i < 6; i++) begin : g_row
    logic [2:0] source;

    assign source = held_phase >= 3'(6 - i) ? held_phase - 3'(6 - i) : held_phase + 3'(i);
    assign step_rows[i] = step_halves[source];
  end

  assign step_rows[6] = first_step ? held_pixels[15:0] : held_pixels[31:16];

  // a flush step presents out-of-image pixels, which read as 255 and so never set a census bit
  assign pair_valid = first_step | second_step;
  assign pair_second = second_step;
  assign pair_pixels = held_flush ? '1 : step_rows;

endmodule
