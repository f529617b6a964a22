module result_egress (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  output logic [127:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  output logic [31:0]  frame_count,
  output logic [31:0]  feature_count
);

  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         port_load;

  // the skid entry follows the input while empty, so res_tready only reaches the port register
  assign in_ready = ~skid_valid;
  assign port_load = res_tready | ~port_valid;

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
    if (port_load) begin
      port_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= skid_valid | in_valid;
        port_last <= skid_valid ? skid_last : in_last;
      end
      skid_valid <= ~port_load & (skid_valid | in_valid);
    end
  end

  // records counted at the port, one cycle late so that res_tready drives only flops
  logic sent;
  logic sent_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
      sent_last <= 1'b0;
      frame_count <= 32'd0;
      feature_count <= 32'd0;
    end else begin
      sent <= port_valid & res_tready;
      sent_last <= port_last;
      if (sent & sent_last) begin
        frame_count <= frame_count + 32'd1;
      end
      if (sent & ~sent_last) begin
        feature_count <= feature_count + 32'd1;
      end
    end
  end

  // valid is cut by the reset after its register, so nothing is offered in the cycle reset asserts
  assign res_tvalid = port_valid & ~reset;
  assign res_tdata = port_data;
  assign res_tlast = port_last;

endmodule
