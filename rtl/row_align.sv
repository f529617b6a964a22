module row_align (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        left_valid,
  input  logic [31:0] left_data,
  input  logic        left_last,
  input  logic        left_user,
  output logic        left_take,
  input  logic        right_valid,
  input  logic [31:0] right_data,
  input  logic        right_last,
  input  logic        right_user,
  output logic        right_take,

  input  logic        cal_valid,
  input  logic [7:0]  cal_fast_threshold,
  input  logic [6:0]  cal_match_distance,
  input  logic [9:0]  cal_frame_rows,
  input  logic [15:0] cal_focal,
  input  logic [15:0] cal_baseline,
  input  logic [9:0]  cal_center_x,
  input  logic [9:0]  cal_center_y,
  output logic [7:0]  frame_fast_threshold,
  output logic [6:0]  frame_match_distance,
  output logic [15:0] frame_focal,
  output logic [15:0] frame_baseline,
  output logic [9:0]  frame_center_x,
  output logic [9:0]  frame_center_y,

  output logic        slot_valid,
  output logic        slot_flush,
  output logic [7:0]  slot_column,
  output logic [2:0]  slot_phase,
  output logic [31:0] slot_left_pixels,
  output logic [31:0] slot_right_pixels,

  output logic        census_write,
  output logic [2:0]  ring_write_index,
  output logic [7:0]  ring_write_address,
  output logic        census_row_done,
  output logic [9:0]  census_row_last,

  output logic        score_active,
  output logic [7:0]  score_block,
  output logic        score_parity,
  output logic        score_region,
  output logic [1:0]  score_row_low,
  output logic        score_frame_end,

  output logic [9:0]  row_floor,
  input  logic        cand_valid,
  input  logic        cand_end,
  input  logic [9:0]  cand_row,
  input  logic        engine_row_valid,
  input  logic [9:0]  engine_row,
  input  logic        trailer_sent,
  output logic [7:0]  framing_errors
);

  typedef struct packed {
    logic       census;
    logic       flush;
    logic       active;
    logic [7:0] block;
    logic [2:0] index;
    logic       parity;
    logic       region;
    logic [1:0] row_low;
    logic       frame_end;
  } slot_tag_t;

  typedef struct packed {
    logic       active;
    logic [7:0] block;
    logic       parity;
    logic       region;
    logic [1:0] row_low;
    logic       frame_end;
  } score_tag_t;

  logic       in_frame;
  logic       flush_pending;
  logic       cut;
  logic       trailer_pending;
  logic [9:0] row;
  logic [7:0] column;
  logic [2:0] phase;
  logic [9:0] last_row;
  logic [9:0] region_last;
  logic [5:1] slot_delay;
  slot_tag_t  next_tag;
  slot_tag_t  slot_tag;
  slot_tag_t  stage_a;
  slot_tag_t  stage_b;
  score_tag_t stage_c;

  // beat pairing
  logic both_valid;
  logic frame_start;
  logic ring_hold;
  logic row_end;
  logic first_beat;
  logic pair_step;
  logic pair_error;
  logic abandon;
  logic take_pair;
  logic issue_flush;
  logic issue_slot;
  logic discard_left;
  logic discard_right;

  assign both_valid = left_valid & right_valid;
  assign frame_start = ~in_frame & both_valid & left_user & right_user & cal_valid & ~trailer_pending;

  // pixel row p writes census row p - 3 over row p - 9, which candidates up to row p - 7 still read
  assign ring_hold = column == 8'd0 && row >= 10'd7
                  && ((cand_valid && !cand_end && cand_row <= row_floor) || (engine_row_valid && engine_row <= row_floor));

  assign issue_flush = in_frame & flush_pending & ~slot_valid;
  assign pair_step = in_frame & ~flush_pending & ~slot_valid & both_valid & ~ring_hold;
  assign take_pair = pair_step & ~pair_error;
  assign abandon = pair_step & pair_error;
  assign issue_slot = take_pair | issue_flush;
  assign discard_left = ~in_frame & left_valid & ~left_user;
  assign discard_right = ~in_frame & right_valid & ~right_user;

  // an abandoning beat with tuser stays at the port as the first beat of the next frame
  assign left_take = take_pair | discard_left | (abandon & ~(left_user & ~first_beat));
  assign right_take = take_pair | discard_right | (abandon & ~(right_user & ~first_beat));

  // framing checks
  assign row_end = column == 8'd255;
  assign first_beat = row == 10'd0 && column == 8'd0;
  assign pair_error = ((left_user | right_user) & ~first_beat) | (left_last ^ row_end) | (right_last ^ row_end);

  // slot tags, the flush after a cut writing no census word and finding no corner
  always_comb begin
    next_tag.census = row >= 10'd6 && (column != 8'd0 || flush_pending) && !cut;
    next_tag.flush = flush_pending;
    next_tag.active = column != 8'd0 || flush_pending;
    next_tag.block = column - 8'd1;
    next_tag.index = phase >= 3'd3 ? phase - 3'd3 : phase + 3'd3;
    next_tag.parity = ~row[0];
    next_tag.region = row >= 10'd9 && row <= region_last && !cut;
    next_tag.row_low = row[1:0];
    next_tag.frame_end = flush_pending && (row == last_row || cut);
  end

  // clock gates
  logic control_enable;
  logic control_clk;
  logic calibration_clk;
  logic slot_clk;
  logic stage_a_clk;
  logic stage_b_clk;
  logic stage_c_clk;

  assign control_enable = reset | trailer_sent | frame_start | issue_slot | abandon | discard_left | discard_right
                        | slot_valid | (|slot_delay);

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_calibration_gate (
    .clk        (clk),
    .enable     (frame_start),
    .test_enable(scan_en),
    .gated_clk  (calibration_clk)
  );

  clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (issue_slot),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  clock_gate u_stage_a_gate (
    .clk        (clk),
    .enable     (slot_delay[1]),
    .test_enable(scan_en),
    .gated_clk  (stage_a_clk)
  );

  clock_gate u_stage_b_gate (
    .clk        (clk),
    .enable     (slot_delay[3]),
    .test_enable(scan_en),
    .gated_clk  (stage_b_clk)
  );

  clock_gate u_stage_c_gate (
    .clk        (clk),
    .enable     (slot_delay[5]),
    .test_enable(scan_en),
    .gated_clk  (stage_c_clk)
  );

  // frame state
  always_ff @(posedge control_clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      flush_pending <= 1'b0;
      cut <= 1'b0;
      trailer_pending <= 1'b0;
      slot_valid <= 1'b0;
      slot_delay <= '0;
      census_row_done <= 1'b0;
      census_row_last <= 10'd0;
      framing_errors <= 8'd0;
    end else begin
      slot_valid <= issue_slot;
      slot_delay <= {slot_delay[4:1], slot_valid};

      framing_errors <= framing_errors + {7'd0, abandon} + {7'd0, discard_left} + {7'd0, discard_right};

      if (frame_start) begin
        in_frame <= 1'b1;
        trailer_pending <= 1'b1;
      end else if (trailer_sent) begin
        trailer_pending <= 1'b0;
      end

      if ((take_pair && row_end) || abandon) begin
        flush_pending <= 1'b1;
      end else if (issue_flush) begin
        flush_pending <= 1'b0;
        if (row == last_row || cut) begin
          in_frame <= 1'b0;
        end
      end

      if (abandon) begin
        cut <= 1'b1;
      end else if (issue_flush) begin
        cut <= 1'b0;
      end

      if (frame_start) begin
        census_row_done <= 1'b0;
      end else if (slot_delay[4] && stage_b.census && stage_b.flush) begin
        census_row_done <= 1'b1;
        census_row_last <= census_row_done ? census_row_last + 10'd1 : 10'd3;
      end
    end
  end

  // position, which a cut keeps because the queue rebuilds the rows of its entries from it
  always_ff @(posedge control_clk) begin
    if (frame_start) begin
      row <= 10'd0;
      column <= 8'd0;
      phase <= 3'd0;
      row_floor <= 10'd1017;
    end else if (take_pair) begin
      column <= column + 8'd1;
    end else if (issue_flush && !cut) begin
      row <= row + 10'd1;
      phase <= phase == 3'd5 ? 3'd0 : phase + 3'd1;
      row_floor <= row - 10'd6;
    end
  end

  // working calibration
  always_ff @(posedge calibration_clk) begin
    frame_fast_threshold <= cal_fast_threshold;
    frame_match_distance <= cal_match_distance;
    frame_focal <= cal_focal;
    frame_baseline <= cal_baseline;
    frame_center_x <= cal_center_x;
    frame_center_y <= cal_center_y;
    last_row <= cal_frame_rows - 10'd1;
    region_last <= cal_frame_rows - 10'd2;
  end

  // slot
  always_ff @(posedge slot_clk) begin
    slot_flush <= issue_flush;
    slot_column <= column;
    slot_phase <= phase;
    slot_left_pixels <= left_data;
    slot_right_pixels <= right_data;
    slot_tag <= next_tag;
  end

  // tag stages, each holding for the two cycles between slots
  always_ff @(posedge stage_a_clk) begin
    stage_a <= slot_tag;
  end

  always_ff @(posedge stage_b_clk) begin
    stage_b <= stage_a;
  end

  always_ff @(posedge stage_c_clk) begin
    stage_c.active <= stage_b.active;
    stage_c.block <= stage_b.block;
    stage_c.parity <= stage_b.parity;
    stage_c.region <= stage_b.region;
    stage_c.row_low <= stage_b.row_low;
    stage_c.frame_end <= stage_b.frame_end;
  end

  assign census_write = stage_a.census;
  assign ring_write_index = stage_b.index;
  assign ring_write_address = stage_b.block;
  assign score_active = stage_c.active;
  assign score_block = stage_c.block;
  assign score_parity = stage_c.parity;
  assign score_region = stage_c.region;
  assign score_row_low = stage_c.row_low;
  assign score_frame_end = stage_c.frame_end;

endmodule
