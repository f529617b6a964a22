`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int AHB_CHAIN = 7;
  localparam int MAX_CYCLES = 1 << 16;

  logic              clk_core = 1'b0;
  logic              clk_ahb = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];
  int                cycles;
  int                core_cycle = 0;
  int                ahb_cycle = 0;
  string             stimulus_file;
  string             response_file;

  // shift period on both clocks, clk_ahb a quarter period behind so that no edge of
  // the two clocks coincides
  always #5 clk_core = ~clk_core;

  initial begin
    #2.5;
    forever #5 clk_ahb = ~clk_ahb;
  end

  stereo_tracker dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .clk_ahb      (clk_ahb),
    .rst_ahb_n    (1'b1),
    .pix_l_tdata  (32'd0),
    .pix_l_tvalid (1'b0),
    .pix_l_tlast  (1'b0),
    .pix_l_tuser  (1'b0),
    .pix_l_tready (),
    .pix_r_tdata  (32'd0),
    .pix_r_tvalid (1'b0),
    .pix_r_tlast  (1'b0),
    .pix_r_tuser  (1'b0),
    .pix_r_tready (),
    .res_tdata    (),
    .res_tvalid   (),
    .res_tlast    (),
    .res_tready   (1'b0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // sample each chain's output and drive its next input bit at the falling edge of its clock
  always @(negedge clk_core) begin
    if (core_cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != AHB_CHAIN) begin
          response[core_cycle][chain] = scan_out[chain];
          scan_in[chain] <= stimulus[core_cycle][chain];
        end
      end
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge clk_ahb) begin
    if (ahb_cycle < cycles) begin
      response[ahb_cycle][AHB_CHAIN] = scan_out[AHB_CHAIN];
      scan_in[AHB_CHAIN] <= stimulus[ahb_cycle][AHB_CHAIN];
      ahb_cycle <= ahb_cycle + 1;
    end
  end

  initial begin
    int file;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +cycles (at most %0d) are needed", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    wait (core_cycle == cycles && ahb_cycle == cycles);
    file = $fopen(response_file, "w");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(file, "%b", response[cycle]);
    end
    $fclose(file);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
