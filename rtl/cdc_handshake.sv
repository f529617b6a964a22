module cdc_handshake #(
  parameter int WIDTH = 32,
  parameter int SETTLE_CYCLES = 15
) (
  input  logic             scan_en,

  input  logic             src_clk,
  input  logic             src_reset,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid,
  output logic             dst_capture
);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic                   request;
  logic                   request_sync;
  logic                   acknowledge;
  logic                   acknowledge_sync;
  logic                   loaded;
  logic                   load;
  logic [SETTLE_BITS-1:0] settle_count;
  logic [WIDTH-1:0]       hold;
  logic                   capture;

  // source side
  sync_2ff u_acknowledge_sync (
    .clk(src_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  assign load = ~request & ~loaded & ~acknowledge_sync & (settle_count == '0);

  // a reset can cut a request short while the destination may still catch it, so the first load
  // after a reset waits until such a request and its acknowledge have drained. 15 cycles cover a
  // destination clock up to 2.5 times slower than the source, with crossing paths of at most 1 ns.
  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request <= 1'b0;
      loaded <= 1'b0;
      settle_count <= SETTLE_BITS'(SETTLE_CYCLES);
    end else begin
      request <= loaded | (request & ~acknowledge_sync);
      loaded <= load;
      if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk        (src_clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= src_data;
  end

  // destination side
  sync_2ff u_request_sync (
    .clk(dst_clk),
    .d  (request),
    .q  (request_sync)
  );

  // the acknowledge has no reset and always follows the request, so that a destination reset can
  // neither fake an acknowledge nor lose one. the source reset clears it within a few cycles.
  always_ff @(posedge dst_clk) begin
    acknowledge <= request_sync;
  end

  assign capture = request_sync & ~acknowledge & ~dst_reset;

  logic data_clk;

  clock_gate u_data_gate (
    .clk        (dst_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dst_data <= hold;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      dst_valid <= 1'b0;
      dst_capture <= 1'b0;
    end else begin
      dst_valid <= dst_valid | capture;
      dst_capture <= capture;
    end
  end

endmodule
