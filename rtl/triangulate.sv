module triangulate (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [15:0]  focal,
  input  logic [15:0]  baseline,
  input  logic [9:0]   center_x,
  input  logic [9:0]   center_y,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  output logic         trailer_sent
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    LOAD,
    MULTIPLY,
    STORE,
    DONE
  } state_t;

  state_t state;

  logic [4:0]  step;
  logic [1:0]  axis;

  logic [9:0]  column;
  logic [9:0]  row;
  logic [8:0]  disparity;
  logic [10:0] column_offset;
  logic [10:0] row_offset;
  logic [16:0] multiplier;

  // divider: dividend bits leave at the top as quotient bits enter at the bottom
  logic [27:0] quotient;
  logic [8:0]  remainder;
  logic [9:0]  trial;
  logic [8:0]  trial_difference;
  logic        quotient_bit;

  // shift-and-add multiplier, product bit 0 is never needed so product_low holds bits 16 to 1
  logic [29:0] product_high;
  logic [15:0] product_low;
  logic [29:0] addend;
  logic        carry;
  logic        subtract_next;
  logic [29:0] sum;
  logic [34:0] scaled;
  logic        in_range;
  logic [15:0] saturated;

  logic [15:0] point_x;
  logic [15:0] point_y;
  logic [15:0] point_z;

  // clock gate
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (reset | in_valid),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // record fields
  assign column = in_data[108:99];
  assign row = in_data[98:89];
  assign disparity = in_data[88:80];
  assign column_offset = {1'b0, column} - {1'b0, center_x};
  assign row_offset = {1'b0, row} - {1'b0, center_y};

  always_comb begin
    case (axis)
      2'd0: multiplier = {{6{column_offset[10]}}, column_offset};
      2'd1: multiplier = {{6{row_offset[10]}}, row_offset};
      default: multiplier = {1'b0, focal};
    endcase
  end

  // restoring division step
  assign trial = {remainder, quotient[27]};
  assign quotient_bit = trial >= {1'b0, disparity};
  assign trial_difference = trial[8:0] - disparity;

  // the addend of each step is prepared one step ahead, so a step is one adder
  assign sum = product_high + addend + 30'(carry);

  // the last step weighs the sign bit of the multiplier negatively
  assign subtract_next = step == 5'd15;

  // product >>> 12 and saturation to 16 bits
  assign scaled = {product_high, product_low[15:11]};
  assign in_range = (&scaled[34:15]) | ~(|scaled[34:15]);
  assign saturated = in_range ? scaled[15:0] : {scaled[34], {15{~scaled[34]}}};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid & in_last) begin
            state <= DONE;
          end else if (in_valid) begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (step == 5'd27) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          if (step == 5'd16) begin
            state <= STORE;
          end
        end

        STORE: begin
          if (axis == 2'd2) begin
            state <= DONE;
          end else begin
            state <= LOAD;
          end
        end

        DONE: begin
          if (out_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    case (state)
      IDLE: begin
        quotient <= {baseline, 12'd0};
        remainder <= 9'd0;
        step <= 5'd0;
        axis <= 2'd0;
      end

      DIVIDE: begin
        quotient <= {quotient[26:0], quotient_bit};
        remainder <= quotient_bit ? trial_difference : trial[8:0];
        step <= step + 5'd1;
      end

      LOAD: begin
        product_high <= 30'd0;
        product_low <= multiplier[16:1];
        addend <= multiplier[0] ? {2'b00, quotient} : 30'd0;
        carry <= 1'b0;
        step <= 5'd0;
      end

      MULTIPLY: begin
        product_high <= {sum[29], sum[29:1]};
        product_low <= {sum[0], product_low[15:1]};
        addend <= product_low[0] ? ({2'b00, quotient} ^ {30{subtract_next}}) : 30'd0;
        carry <= product_low[0] & subtract_next;
        step <= step + 5'd1;
      end

      STORE: begin
        case (axis)
          2'd0: point_x <= saturated;
          2'd1: point_y <= saturated;
          default: point_z <= saturated;
        endcase
        axis <= axis + 2'd1;
      end

      default: begin
      end
    endcase
  end

  // records pass through, the tracker holds them until taken
  assign out_valid = state == DONE;
  assign in_ready = out_valid & out_ready;
  assign out_last = in_last;
  assign out_data = in_last ? in_data : {in_data[127:48], point_z, point_y, point_x};
  assign trailer_sent = out_valid & out_ready & out_last;

endmodule
