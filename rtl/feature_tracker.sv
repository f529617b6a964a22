module feature_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         stereo_valid,
  output logic         stereo_ready,
  input  logic         stereo_end,
  input  logic [9:0]   stereo_row,
  input  logic [9:0]   stereo_column,
  input  logic [7:0]   stereo_score,
  input  logic         stereo_match,
  input  logic [8:0]   stereo_disparity,
  input  logic [63:0]  stereo_descriptor,
  input  logic [14:0]  stereo_frame_candidates,
  input  logic [15:0]  stereo_frame_drops,
  output logic [2:0]   tracker_free,

  input  logic [6:0]   match_distance,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [127:0] record_data,
  output logic         record_last
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    KEEP_READ,
    KEEP_COMPARE,
    KEEP_WRITE,
    CELL_READ,
    CELL_LOAD,
    SEARCH,
    EMIT,
    USE,
    TRAILER
  } state_t;

  state_t state;

  // input queue
  logic        queue_end        [4];
  logic [3:0]  queue_band       [4];
  logic [5:0]  queue_row_offset [4];
  logic [9:0]  queue_column     [4];
  logic [7:0]  queue_score      [4];
  logic [8:0]  queue_disparity  [4];
  logic [63:0] queue_descriptor [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  free;
  logic        queue_empty;
  logic        push;
  logic        pop;

  // band of the incoming row
  logic [16:0] row_above;
  logic [3:0]  row_band;
  logic [9:0]  row_band_base;
  logic [5:0]  row_offset;

  // queue head
  logic        head_end;
  logic [3:0]  head_band;
  logic [5:0]  head_row_offset;
  logic [9:0]  head_column;
  logic [7:0]  head_score;
  logic [8:0]  head_disparity;
  logic [63:0] head_descriptor;

  // open band and band close
  logic [3:0]  band;
  logic        band_open;
  logic [9:0]  band_base;
  logic [4:0]  cell_column;
  logic [3:0]  step;
  logic        keep_replace;
  logic [7:0]  clear_address;
  logic        clear_all;
  logic [15:0] next_id;
  logic [9:0]  frame_features;
  logic [15:0] frame_number;
  logic        current_half;
  logic        last_cell;

  // feature table
  logic [3:0]   table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic [127:0] table_read_data [4];
  logic [1:0]   access_macro;
  logic [1:0]   read_select;
  logic         read_valid;
  logic [91:0]  read_word;
  logic [127:0] open_entry;
  logic [127:0] closed_entry;

  // feature under band close
  logic [63:0] current_descriptor;
  logic [7:0]  current_score;
  logic [8:0]  current_disparity;
  logic [4:0]  current_column_offset;
  logic [9:0]  current_row;

  // neighbour search
  logic [1:0]  neighbour_row_step;
  logic [1:0]  neighbour_column_step;
  logic [4:0]  neighbour_band;
  logic [5:0]  neighbour_column;
  logic        neighbour_inside;
  logic        neighbour_issue;
  logic        neighbour_issued;
  logic        neighbour_valid;
  logic [63:0] neighbour_descriptor;
  logic [15:0] neighbour_id;
  logic [63:0] difference;
  logic        partial_valid;
  logic [15:0] partial_id;
  logic [4:0]  partial_count [4];
  logic        distance_valid;
  logic [15:0] distance_id;
  logic [6:0]  distance;
  logic        best_found;
  logic [6:0]  best_distance;
  logic [15:0] best_id;
  logic [3:0]  best_step;

  // record
  logic        matched;
  logic [15:0] record_id;
  logic [7:0]  record_distance;
  logic [127:0] feature_record;
  logic [127:0] trailer_record;

  // clock gate
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = reset | stereo_valid | ~queue_empty | (state != IDLE);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // band and row offset from thresholds
  always_comb begin
    row_above = 17'd1;
    for (int i = 1; i < 16; i++) begin
      row_above[i] = stereo_row >= 10'(50 * i);
    end
  end

  always_comb begin
    row_band = 4'd0;
    row_band_base = 10'd0;
    for (int i = 0; i < 16; i++) begin
      if (row_above[i] & ~row_above[i + 1]) begin
        row_band = row_band | 4'(i);
        row_band_base = row_band_base | 10'(50 * i);
      end
    end
  end

  // the offset is below 50, so six bits of the difference are exact
  assign row_offset = stereo_row[5:0] - row_band_base[5:0];

  // input queue, results that are not valid matches are taken and dropped
  assign stereo_ready = |free;
  assign queue_empty = free[2];
  assign tracker_free = free;
  assign push = stereo_valid & stereo_ready & (stereo_end | stereo_match);
  assign pop = (state == KEEP_WRITE) | ((state == TRAILER) & record_ready);

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue_end[write_pointer] <= stereo_end;
      queue_band[write_pointer] <= row_band;
      queue_row_offset[write_pointer] <= row_offset;
      queue_column[write_pointer] <= stereo_column;
      queue_score[write_pointer] <= stereo_score;
      queue_disparity[write_pointer] <= stereo_disparity;
      if (stereo_end) begin
        queue_descriptor[write_pointer] <= {33'd0, stereo_frame_candidates, stereo_frame_drops};
      end else begin
        queue_descriptor[write_pointer] <= stereo_descriptor;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      free <= 3'd4;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      free <= free - 3'(push) + 3'(pop);
    end
  end

  assign head_end = queue_end[read_pointer];
  assign head_band = queue_band[read_pointer];
  assign head_row_offset = queue_row_offset[read_pointer];
  assign head_column = queue_column[read_pointer];
  assign head_score = queue_score[read_pointer];
  assign head_disparity = queue_disparity[read_pointer];
  assign head_descriptor = queue_descriptor[read_pointer];

  // frame n lives in macros 2 (n mod 2) and 2 (n mod 2) + 1
  assign current_half = frame_number[0];
  assign band_base = 10'(band) * 10'd50;
  assign last_cell = &cell_column;

  // neighbour order, b outer and a inner
  always_comb begin
    case (step)
      4'd0: {neighbour_row_step, neighbour_column_step} = {2'd0, 2'd0};
      4'd1: {neighbour_row_step, neighbour_column_step} = {2'd0, 2'd1};
      4'd2: {neighbour_row_step, neighbour_column_step} = {2'd0, 2'd2};
      4'd3: {neighbour_row_step, neighbour_column_step} = {2'd1, 2'd0};
      4'd4: {neighbour_row_step, neighbour_column_step} = {2'd1, 2'd1};
      4'd5: {neighbour_row_step, neighbour_column_step} = {2'd1, 2'd2};
      4'd6: {neighbour_row_step, neighbour_column_step} = {2'd2, 2'd0};
      4'd7: {neighbour_row_step, neighbour_column_step} = {2'd2, 2'd1};
      default: {neighbour_row_step, neighbour_column_step} = {2'd2, 2'd2};
    endcase
  end

  // out-of-grid neighbours wrap to bit 4 or bit 5 set
  assign neighbour_band = {1'b0, band} + 5'(neighbour_row_step) - 5'd1;
  assign neighbour_column = {1'b0, cell_column} + 6'(neighbour_column_step) - 6'd1;
  assign neighbour_inside = ~neighbour_band[4] & ~neighbour_column[5];
  assign neighbour_issue = (state == SEARCH) & (step < 4'd9) & neighbour_inside;

  // entry bits: valid 127, row offset 91-86, column offset 85-81, disparity 80-72, score 71-64
  // or track ID 79-64 once the band has closed, descriptor 63-0
  assign open_entry = {1'b1, 35'd0, head_row_offset, head_column[4:0], head_disparity, head_score, head_descriptor};
  assign closed_entry = {1'b1, 47'd0, record_id, current_descriptor};

  // table access
  always_comb begin
    access_macro = {current_half, band[3]};
    table_enable = 4'b0000;
    table_write = 1'b0;
    table_address = {band[2:0], cell_column};
    table_write_data = closed_entry;
    case (state)
      CLEAR: begin
        table_enable = clear_all ? 4'b1111 : (current_half ? 4'b1100 : 4'b0011);
        table_write = 1'b1;
        table_address = clear_address;
        table_write_data = 128'd0;
      end
      KEEP_READ: begin
        access_macro = {current_half, head_band[3]};
        table_enable[access_macro] = 1'b1;
        table_address = {head_band[2:0], head_column[9:5]};
      end
      KEEP_WRITE: begin
        access_macro = {current_half, head_band[3]};
        table_enable[access_macro] = keep_replace;
        table_write = 1'b1;
        table_address = {head_band[2:0], head_column[9:5]};
        table_write_data = open_entry;
      end
      CELL_READ: begin
        table_enable[access_macro] = 1'b1;
      end
      SEARCH: begin
        access_macro = {~current_half, neighbour_band[3]};
        table_enable[access_macro] = neighbour_issue;
        table_address = {neighbour_band[2:0], neighbour_column[4:0]};
      end
      EMIT: begin
        table_enable[access_macro] = record_ready;
        table_write = 1'b1;
      end
      USE: begin
        access_macro = {~current_half, neighbour_band[3]};
        table_enable[access_macro] = 1'b1;
        table_write = 1'b1;
        table_address = {neighbour_band[2:0], neighbour_column[4:0]};
        table_write_data = 128'd0;
      end
      default: begin
      end
    endcase
  end

  sram_256x128 u_table_0 (
    .clk       (clk),
    .enable    (table_enable[0]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[0])
  );

  sram_256x128 u_table_1 (
    .clk       (clk),
    .enable    (table_enable[1]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[1])
  );

  sram_256x128 u_table_2 (
    .clk       (clk),
    .enable    (table_enable[2]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[2])
  );

  sram_256x128 u_table_3 (
    .clk       (clk),
    .enable    (table_enable[3]),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_read_data[3])
  );

  always_ff @(posedge gated_clk) begin
    read_select <= access_macro;
  end

  assign read_valid = table_read_data[read_select][127];
  assign read_word = table_read_data[read_select][91:0];

  // control
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= CLEAR;
      clear_all <= 1'b1;
      clear_address <= 8'd0;
      band <= 4'd0;
      band_open <= 1'b0;
      cell_column <= 5'd0;
      step <= 4'd0;
      keep_replace <= 1'b0;
      next_id <= 16'd0;
      frame_features <= 10'd0;
      frame_number <= 16'd0;
    end else begin
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 8'd1;
          if (&clear_address) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          cell_column <= 5'd0;
          if (~queue_empty) begin
            if (band_open & (head_end | (head_band != band))) begin
              state <= CELL_READ;
            end else if (head_end) begin
              state <= TRAILER;
            end else begin
              state <= KEEP_READ;
            end
          end
        end

        // best feature of the cell
        KEEP_READ: begin
          band <= head_band;
          band_open <= 1'b1;
          state <= KEEP_COMPARE;
        end

        KEEP_COMPARE: begin
          keep_replace <= ~read_valid | (head_score > read_word[71:64]);
          state <= KEEP_WRITE;
        end

        KEEP_WRITE: begin
          state <= IDLE;
        end

        // band close
        CELL_READ: begin
          state <= CELL_LOAD;
        end

        CELL_LOAD: begin
          step <= 4'd0;
          if (read_valid) begin
            state <= SEARCH;
          end else if (last_cell) begin
            band_open <= 1'b0;
            state <= IDLE;
          end else begin
            cell_column <= cell_column + 5'd1;
            state <= CELL_READ;
          end
        end

        // nine reads, then four cycles until the last distance is compared
        SEARCH: begin
          step <= step + 4'd1;
          if (step == 4'd12) begin
            state <= EMIT;
          end
        end

        EMIT: begin
          if (record_ready) begin
            frame_features <= frame_features + 10'd1;
            if (matched) begin
              step <= best_step;
              state <= USE;
            end else begin
              next_id <= next_id + 16'd1;
              if (last_cell) begin
                band_open <= 1'b0;
                state <= IDLE;
              end else begin
                cell_column <= cell_column + 5'd1;
                state <= CELL_READ;
              end
            end
          end
        end

        // the previous entry whose ID was carried is cleared for the rest of the frame
        USE: begin
          if (last_cell) begin
            band_open <= 1'b0;
            state <= IDLE;
          end else begin
            cell_column <= cell_column + 5'd1;
            state <= CELL_READ;
          end
        end

        TRAILER: begin
          if (record_ready) begin
            frame_number <= frame_number + 16'd1;
            frame_features <= 10'd0;
            clear_all <= 1'b0;
            clear_address <= 8'd0;
            state <= CLEAR;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // cell entry under band close
  always_ff @(posedge gated_clk) begin
    if (state == CELL_LOAD) begin
      current_descriptor <= read_word[63:0];
      current_score <= read_word[71:64];
      current_disparity <= read_word[80:72];
      current_column_offset <= read_word[85:81];
      current_row <= band_base + 10'(read_word[91:86]);
    end
  end

  // neighbour pipeline: read, popcount of quarters, sum, compare
  assign difference = neighbour_descriptor ^ current_descriptor;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      neighbour_issued <= 1'b0;
      neighbour_valid <= 1'b0;
      partial_valid <= 1'b0;
      distance_valid <= 1'b0;
    end else begin
      neighbour_issued <= neighbour_issue;
      neighbour_valid <= neighbour_issued & read_valid;
      partial_valid <= neighbour_valid;
      distance_valid <= partial_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    neighbour_descriptor <= read_word[63:0];
    neighbour_id <= read_word[79:64];
    partial_id <= neighbour_id;
    for (int q = 0; q < 4; q++) begin
      partial_count[q] <= ones16(difference[16 * q +: 16]);
    end
    distance_id <= partial_id;
    distance <= 7'(partial_count[0]) + 7'(partial_count[1]) + 7'(partial_count[2]) + 7'(partial_count[3]);
  end

  // the earlier neighbour keeps an equal distance, and a distance arrives four steps after its read
  always_ff @(posedge gated_clk) begin
    if (reset | (state == CELL_LOAD)) begin
      best_found <= 1'b0;
    end else if (distance_valid & (~best_found | (distance < best_distance))) begin
      best_found <= 1'b1;
      best_distance <= distance;
      best_id <= distance_id;
      best_step <= step - 4'd4;
    end
  end

  // records
  assign matched = best_found & (best_distance <= match_distance);
  assign record_id = matched ? best_id : next_id;
  assign record_distance = best_found ? {1'b0, best_distance} : 8'd255;

  assign feature_record = {
    2'b01,
    record_id,
    ~matched,
    cell_column,
    current_column_offset,
    current_row,
    current_disparity,
    current_score,
    frame_number,
    record_distance,
    48'd0
  };

  assign trailer_record = {
    2'b10,
    54'd0,
    frame_number,
    frame_features,
    head_descriptor[30:0],
    15'd0
  };

  assign record_valid = (state == EMIT) | (state == TRAILER);
  assign record_last = state == TRAILER;
  assign record_data = record_last ? trailer_record : feature_record;

  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2 * i]) + 3'(pairs[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2 * i]) + 4'(quads[2 * i + 1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

endmodule
