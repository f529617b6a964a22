module candidate_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        corner_valid,
  input  logic [9:0]  corner_column,
  input  logic [7:0]  corner_score,
  input  logic [1:0]  corner_row_low,
  input  logic        frame_end,
  input  logic [9:0]  row_floor,
  input  logic        census_row_done,
  input  logic [9:0]  census_row_last,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [9:0]  cand_row,
  output logic [9:0]  cand_column,
  output logic [7:0]  cand_score,
  output logic        cand_end,
  output logic [14:0] cand_frame_candidates,
  output logic [15:0] cand_frame_drops,

  output logic [31:0] drop_count
);

  localparam int DEPTH = 128;

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] count;
  logic       closing;

  // admission and hand-over
  logic accept;
  logic drop;
  logic dropped;
  logic dequeue;
  logic token_taken;
  logic load_entry;
  logic load_token;
  logic incomplete;
  logic cancel;

  assign accept = corner_valid & ~count[7] & ~cand_frame_candidates[14];
  assign drop = corner_valid & ~accept;
  assign dequeue = cand_valid & cand_ready & ~cand_end;
  assign token_taken = cand_valid & cand_ready & cand_end;
  assign load_entry = ~cand_valid & (count != 8'd0);
  assign load_token = ~cand_valid & (count == 8'd0) & closing;

  // after the frame end a candidate whose census rows never came is cancelled with all behind it
  assign incomplete = ~census_row_done | ({1'b0, cand_row} + 11'd2 > {1'b0, census_row_last});
  assign cancel = closing & cand_valid & ~cand_end & incomplete;

  // clock gates
  logic control_enable;
  logic control_clk;
  logic head_clk;

  assign control_enable = reset | corner_valid | frame_end | (cand_valid & cand_ready) | load_entry | load_token | cancel;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_entry),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  // entries keep the low two row bits, because the ring stall holds every queued row within row_floor to row_floor + 3
  // one clock gate serves a group of 16 entries and the low write pointer bits pick the entry, which keeps the queue to 8 gated branches of the tree
  logic [DEPTH-1:0][19:0] entry;
  logic [19:0]            incoming;

  assign incoming = {corner_row_low, corner_column, corner_score};

  for (genvar g = 0; g < DEPTH / 16; g++) begin : g_group
    logic group_clk;

    clock_gate u_group_gate (
      .clk        (clk),
      .enable     (accept && write_pointer[6:4] == 3'(g)),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    for (genvar j = 0; j < 16; j++) begin : g_entry
      logic [19:0] stored;

      always_ff @(posedge group_clk) begin
        if (write_pointer[3:0] == 4'(j)) begin
          stored <= incoming;
        end
      end

      assign entry[16 * g + j] = stored;
    end
  end

  // head, read through a decoded and-or selection, which maps to half the cells of a binary multiplexer tree
  logic [19:0] head_entry;
  logic [1:0]  row_offset;

  always_comb begin
    head_entry = 20'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry[i] & {20{read_pointer == 7'(i)}});
    end
  end

  assign row_offset = head_entry[19:18] - row_floor[1:0];

  always_ff @(posedge head_clk) begin
    cand_row <= row_floor + {8'd0, row_offset};
    cand_column <= head_entry[17:8];
    cand_score <= head_entry[7:0];
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      count <= 8'd0;
      closing <= 1'b0;
      cand_valid <= 1'b0;
      cand_end <= 1'b0;
      cand_frame_candidates <= 15'd0;
      cand_frame_drops <= 16'd0;
      dropped <= 1'b0;
      drop_count <= 32'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (cancel) begin
        read_pointer <= write_pointer;
        count <= 8'd0;
      end else begin
        if (dequeue) begin
          read_pointer <= read_pointer + 7'd1;
        end
        count <= count + {7'd0, accept} - {7'd0, dequeue};
      end

      if (load_entry || load_token) begin
        cand_valid <= 1'b1;
        cand_end <= load_token;
      end else if (dequeue || token_taken || cancel) begin
        cand_valid <= 1'b0;
      end

      if (frame_end) begin
        closing <= 1'b1;
      end else if (token_taken) begin
        closing <= 1'b0;
      end

      // frame counts
      if (token_taken) begin
        cand_frame_candidates <= 15'd0;
        cand_frame_drops <= 16'd0;
      end else if (accept) begin
        cand_frame_candidates <= cand_frame_candidates + 15'd1;
      end else if (drop && cand_frame_drops != 16'hFFFF) begin
        cand_frame_drops <= cand_frame_drops + 16'd1;
      end

      // the total follows one cycle behind, off the path from the corner stream
      dropped <= drop;
      if (dropped) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

endmodule
