module pix_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cal_valid,

  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  output logic        tready,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  output logic        beat_user,
  input  logic        beat_take
);

  logic ready_register;
  logic accept;
  logic control_enable;
  logic control_clk;
  logic data_clk;

  // the ready register rises at most every other cycle, and reset or a missing calibration masks it after the flop
  assign tready = ready_register & ~reset & cal_valid;
  assign accept = tvalid & tready;

  assign control_enable = reset | ready_register | beat_take | (tvalid & ~beat_valid);

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_register <= ~ready_register & tvalid & (~beat_valid | beat_take);
      beat_valid <= accept | (beat_valid & ~beat_take);
    end
  end

  // port register
  always_ff @(posedge data_clk) begin
    beat_data <= tdata;
    beat_last <= tlast;
    beat_user <= tuser;
  end

endmodule
